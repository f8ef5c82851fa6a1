# Spare cells of a layout database: count by master and by third of the core, places and input ties

read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set third [expr {double([$core dx]) / 3}]
set west_line [expr {[$core xMin] + $third}]
set east_line [expr {[$core xMin] + 2 * $third}]
set regions {west middle east}

proc um {value} {
  format %.3f [expr {double($value) / $::dbu}]
}

# what drives a net: a cell pin, a port or the supply
proc driver {net} {
  if {[$net getSigType] in {POWER GROUND}} {
    return "supply [$net getSigType]"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return "[[$iterm getInst] getName] [[$iterm getMTerm] getName] ([[[$iterm getInst] getMaster] getName])"
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return "port [$bterm getName]"
    }
  }
  return "nothing"
}

# Spare cells are named spare_*, also below a module's instance name.
set spares {}
foreach inst [$block getInsts] {
  if {[regexp {(^|[./])spare_[^./]*$} [$inst getName]]} {
    lappend spares $inst
  }
}

# A spare is used once an input other than its clock leaves the tie net, or its output drives a net.
# Where the flow stitches the spare flops into the chains (SPARE_STITCHED=1), a flop's SI, SE and
# output belong to its chain, so only its D pin tells a use.
set stitched [expr {[info exists ::env(SPARE_STITCHED)] && $::env(SPARE_STITCHED) eq "1"}]

proc spare_used {inst} {
  set chained [expr {$::stitched && [$inst findITerm SI] ne "NULL"}]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND} || [$mterm getName] eq "CLK"} continue
    if {$chained && ([$mterm getName] in {SI SE} || [$mterm getIoType] eq "OUTPUT")} continue
    set net [$iterm getNet]
    if {[$mterm getIoType] eq "INPUT" && $net ne "NULL" && ![regexp {(^|[./])spare_[^./]*_low$} [$net getName]]} {
      return 1
    }
    if {[$mterm getIoType] eq "OUTPUT" && $net ne "NULL" && ![string match *_tie [$inst getName]]} {
      return 1
    }
  }
  return 0
}

set by_master {}
set by_region {west 0 middle 0 east 0}
set used {}
set places {}
set ties {}
set open_inputs {}
foreach inst [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $spares] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set region [expr {$centre < $west_line ? "west" : $centre < $east_line ? "middle" : "east"}]
  dict incr by_region $region
  if {![dict exists $by_master $master]} {
    dict set by_master $master {west 0 middle 0 east 0}
  }
  dict set by_master $master $region [expr {[dict get $by_master $master $region] + 1}]
  lassign [$inst getLocation] x y
  set use [expr {[spare_used $inst] ? "used" : "free"}]
  if {$use eq "used"} {
    lappend used $name
  }
  lappend places [format "%-40s %-28s %10s %10s %-4s %-7s %-6s %s" $name $master [um $x] [um $y] [$inst getOrient] \
    [$inst getPlacementStatus] $region $use]

  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend open_inputs "$name/[$mterm getName]"
      lappend ties [format "%-44s %-30s %s" "$name/[$mterm getName]" open -]
    } else {
      lappend ties [format "%-44s %-30s %s" "$name/[$mterm getName]" [$net getName] [driver $net]]
    }
  }
}

set report [open $::env(SPARE_REPORT) w]
puts $report "Spare cells of $::env(SPARE_DB)"
puts $report "Core x from [um [$core xMin]] to [um [$core xMax]] um, thirds split at [um $west_line] and [um $east_line] um"
puts $report ""
puts $report [format "%-28s %6s %6s %6s %6s" master west middle east total]
dict for {master counts} $by_master {
  puts $report [format "%-28s %6d %6d %6d %6d" $master {*}[dict values $counts] [tcl::mathop::+ {*}[dict values $counts]]]
}
puts $report [format "%-28s %6d %6d %6d %6d" all {*}[dict values $by_region] [llength $spares]]
puts $report ""
puts $report "Used by a change: [llength $used] ([join $used {, }]), free: [expr {[llength $spares] - [llength $used]}]"
puts $report ""
puts $report [format "%-40s %-28s %10s %10s %-4s %-7s %-6s %s" instance master "x um" "y um" orient status region use]
puts $report [join $places \n]
puts $report ""
puts $report [format "%-44s %-30s %s" input net "driven by"]
puts $report [join $ties \n]
puts $report ""

# A report without spares, or with a floating spare input, fails.
if {![llength $spares]} {
  puts $report "SPARE REPORT FAIL: no instance named spare_*"
} elseif {[llength $open_inputs]} {
  puts $report "SPARE REPORT FAIL: [llength $open_inputs] spare inputs are open: [lrange $open_inputs 0 9]"
} else {
  puts $report "SPARE REPORT PASS: [llength $spares] spare cells, [llength $used] used, every input connected"
}
close $report
exit [expr {[llength $spares] && ![llength $open_inputs] ? 0 : 1}]
