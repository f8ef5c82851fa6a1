# Memory clock drivers, port budgets on the built tree, and timing repair
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Buffers of the tree below a net, not behind clock gates, that drive register clock pins:
# a list of {instance x y}
proc leaf_drivers {net} {
  set leaves {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
      set output [[$inst getFirstOutput] getNet]
      set registers 0
      foreach load [$output getITerms] {
        if {[[$load getMTerm] getName] eq "CLK" && ![string match ICG* [[[$load getInst] getMaster] getName]]} {
          incr registers
        }
      }
      if {$registers} { lappend leaves [list $inst {*}[centre [$inst getBBox]]] }
      lappend nets $output
    }
  }
  return $leaves
}

# Each memory request gate is fed from the net above the leaf driver of its clock nearest to the memory
# pin, and drives the pin through a copy of that leaf driver, placed beside the pin. Both are moved to
# their final tap below, and the copies are kept out of later repair.
set count 0
set memory_drivers {}
foreach entry $::memory_clock_pins {
  lassign $entry inst_name pin gate_name net_name
  set inst [$block findInst $inst_name]
  set gate [$block findInst $gate_name]
  set root [$block findNet $net_name]
  set iterm [$inst findITerm $pin]
  lassign [centre [$iterm getBBox]] pin_x pin_y
  lassign [centre [$inst getBBox]] macro_x macro_y

  set best ""
  set best_distance 0
  foreach leaf [leaf_drivers $root] {
    lassign $leaf leaf_inst x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf_inst
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "no leaf driver of $net_name for $inst_name/$pin" }
  [$gate findITerm CLK] connect [[$best findITerm A] getNet]

  set name "memory_clock_[incr count]"
  set driver [odb::dbInst_create $block [$best getMaster] $name]
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  $iterm disconnect
  [$driver findITerm A] connect [[$gate findITerm GCLK] getNet]
  [$driver getFirstOutput] connect $output
  $iterm connect $output

  # beside the pin, on the side away from the memory; legalization finds the nearest free site
  set width [[$driver getMaster] getWidth]
  set x [expr {$pin_x < $macro_x ? $pin_x - 2 * $width : $pin_x + $width}]
  $driver setLocation $x [expr {$pin_y - [[$driver getMaster] getHeight] / 2}]
  $driver setPlacementStatus PLACED
  set_dont_touch [get_cells $name]
  lappend memory_drivers [list $name $inst_name $pin $gate_name]
  puts [format "Clock tree: %s/%s on %s behind %s, fed beside %s, %.1f um from it" $inst_name $pin $name \
    $gate_name [$best getName] [expr {double($best_distance) / $dbu}]]
}
global_connect
detailed_placement

# Port budgets now count from the mean arrival at the registers, so the constraints are read again.
set ::clock_tree_built 1
source $::env(NLU_SDC)
set_propagated_clock [all_clocks]

source flow/memory_clock.tcl
retap_memory_clocks $memory_drivers
detailed_placement

source flow/scan_order.tcl
if {[info exists ::env(SCAN_LEAVES_TCL)]} {
  source $::env(SCAN_LEAVES_TCL)
}
order_chains_by_leaf

# The spare flops are on the tree now, so repair may leave them alone.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} { $inst setDoNotTouch 1 }
}

estimate_parasitics -placement
report_clock_skew
repair_timing_helper
detailed_placement
check_placement -verbose
