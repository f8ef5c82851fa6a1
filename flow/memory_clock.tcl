# Memory clock taps
#
# A memory input must hold for 50 ps after the memory's clock at every corner, and the registers that
# launch into it sit on shallow gated branches that reach them well before a leaf beside the memory.
# So each memory request gate is fed from the tree net, and the leaf buffer behind it sized, so that the
# memory's clock comes closest to 25 ps before the mean arrival of its own launch registers, rather
# than from the nearest leaf. Only nets behind the same clock gates as the request gate's own clock are
# taken, so the memory keeps its clock, and never the clock port's own net, which would load the port's
# wire ahead of the root buffer. The
# registers' own spread is about 43 ps at the slow corner against the 80 ps skew limit, so a memory
# pin may come up to 15 ps before the earliest register of its clock and no earlier. Each candidate is
# tried in turn, and the arrival is read on the rising edge at the slow corner with placement
# estimates. The read data then leaves the memory earlier too, which setup welcomes.

set ::memory_lead 25.0
set ::memory_skew_allowance 15.0
set ::memory_clock_masters {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
source flow/scan.tcl

proc clock_arrival {pin_name} {
  set pin [get_pins $pin_name]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} { error "no clock arrival at $pin_name" }
  expr {[$path arrival] / 1e-12}
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# registers that launch into a memory's inputs of one clock pin, through buffers and inverters
proc launch_registers {inst clock_pin} {
  set prefix [expr {$clock_pin eq "wclk" ? "w" : "r"}]
  set registers {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set name [[$iterm getMTerm] getName]
    if {$name in {rclk wclk} || ![string match ${prefix}* $name]} continue
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      set driver [driver_of $net]
      if {$driver eq ""} break
      set source [$driver getInst]
      if {[$source findITerm CLK] ne "NULL" && ![string match ICG* [[$source getMaster] getName]]} {
        lappend registers $source
        break
      }
      if {![regexp {^(BUF|INV|HB)} [[$source getMaster] getName]]} break
      set net [[$source findITerm A] getNet]
    }
  }
  lsort -unique $registers
}

# the clock nets from a register up to the root, through buffers and clock gates, nearest first
proc clock_nets_above {register} {
  set nets {}
  set net [[$register findITerm CLK] getNet]
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    lappend nets $net
    set driver [driver_of $net]
    if {$driver eq ""} break
    set source [$driver getInst]
    set input [expr {[string match ICG* [[$source getMaster] getName]] ? "CLK" : "A"}]
    set net [[$source findITerm $input] getNet]
  }
  if {$net ne "NULL"} { lappend nets $net }
  return $nets
}

# The clock gates between a net and the clock root, nearest first
proc gates_above {net} {
  set gates {}
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver [driver_of $net]
    if {$driver eq ""} break
    set source [$driver getInst]
    if {[string match ICG* [[$source getMaster] getName]]} {
      lappend gates [$source getName]
      set net [[$source findITerm CLK] getNet]
    } else {
      set net [[$source findITerm A] getNet]
    }
  }
  return $gates
}

proc retap_memory_clocks {drivers} {
  estimate_parasitics -placement
  set block [ord::get_db_block]

  # earliest register arrival of each clock
  set earliest {}
  foreach register [$block getInsts] {
    if {[$register findITerm CLK] eq "NULL" || [string match ICG* [[$register getMaster] getName]]} continue
    set root [clock_root $register]
    set at [clock_arrival [$register getName]/CLK]
    if {![dict exists $earliest $root] || $at < [dict get $earliest $root]} {
      dict set earliest $root $at
    }
  }

  foreach entry $drivers {
    lassign $entry driver_name inst_name clock_pin gate_name
    set driver [$block findInst $driver_name]
    set inst [$block findInst $inst_name]
    set gate [$block findInst $gate_name]
    set registers [launch_registers $inst $clock_pin]
    if {![llength $registers]} { error "no launch register found for $inst_name/$clock_pin" }

    set arrivals [lmap register $registers { clock_arrival [$register getName]/CLK }]
    set launch [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set gate_clock [$gate findITerm CLK]
    set original [$gate_clock getNet]
    set reference [lindex [lsort -real -index 1 [lmap register $registers arrival $arrivals { list $register [expr {abs($arrival - $launch)}] }]] 0 0]
    set floor [expr {[dict get $earliest [clock_root $reference]] - $::memory_skew_allowance}]
    set target [expr {$launch - $::memory_lead}]

    # the net that the gate has and every net above the launch register nearest the mean arrival
    set chosen ""
    set best 1e9
    set held [$driver isDoNotTouch]
    $driver setDoNotTouch 0
    # Only a net behind the same clock gates as the request gate's own clock carries the same clock.
    set gates [gates_above $original]
    foreach net [concat [list $original] [clock_nets_above $reference]] {
      if {[gates_above $net] ne $gates || [llength [$net getBTerms]]} continue
      $gate_clock disconnect
      $gate_clock connect $net
      foreach master $::memory_clock_masters {
        $driver swapMaster [[ord::get_db] findMaster $master]
        estimate_parasitics -placement
        set at [clock_arrival $inst_name/$clock_pin]
        set miss [expr {$at < $floor ? 1e6 + $floor - $at : abs($at - $target)}]
        if {$miss < $best} {
          set chosen [list $net $master]
          set best $miss
          set chosen_at $at
        }
      }
    }
    lassign $chosen net master
    $gate_clock disconnect
    $gate_clock connect $net
    $driver swapMaster [[ord::get_db] findMaster $master]
    $driver setDoNotTouch $held
    puts [format "Memory clock: %s/%s by %s behind %s from %s at %.1f ps, launch registers at %.1f ps on average (%d), earliest register %.1f" \
      $inst_name $clock_pin $master $gate_name [$net getName] $chosen_at $launch [llength $registers] $floor]
  }
  estimate_parasitics -placement
  foreach entry $drivers {
    lassign $entry driver_name inst_name clock_pin
    puts [format "Memory clock: %s/%s arrives at %.1f ps" $inst_name $clock_pin [clock_arrival $inst_name/$clock_pin]]
  }
}
