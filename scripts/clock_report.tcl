# Clock tree insertion, skew and slew at every clock pin, by mode and corner

set insertion_limit 350.0
set skew_limit 80.0
set corners {SS TT FF}
set modes {func shift}

read_db $::env(CLOCK_DB)
set block [ord::get_db_block]

# libraries of each corner, every threshold flavour
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set families {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
foreach corner $corners {
  set libs($corner) {}
  foreach {family date} $families {
    foreach flavour {LVT RVT SLVT} {
      set file [glob $lib_dir/asap7sc7p5t_${family}_${flavour}_${corner}_nldm_${date}.lib*]
      read_liberty $file
      lappend libs($corner) $file
    }
  }
}

# The memory has a typical view only, so every corner takes it.
set memory_lib $lib_dir/fakeregfile_128x64.lib
read_liberty $memory_lib
if {abs([sta::unit_scale time] / 1e-12 - 1.0) > 1e-6} {
  error "library time unit is [sta::unit_scale time] s, not ps"
}

# The slew limit on clock paths, where an SDC sets one, is recorded as the SDC is read.
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args || "-data_path" ni $args} {
    set value [lindex [lmap word $args { expr {[string is double -strict $word] ? $word : [continue]} }] 0]
    set targets {}
    foreach object [lindex $args end] {
      set name [get_name $object]
      lappend targets [expr {$name in {clk hclk} ? $name : "clk hclk"}]
    }
    foreach clock [lsort -unique [concat {*}$targets]] {
      set key $::reading_mode,$clock
      if {![info exists ::clock_slew_limit($key)] || $value < $::clock_slew_limit($key)} {
        set ::clock_slew_limit($key) $value
      }
    }
  }
  uplevel 1 [list sdc_set_max_transition {*}$args]
}

# The constraints source their neighbours by relative path, so this runs from the top of the checkout.
set constraints [expr {[info exists ::env(CONSTRAINTS_DIR)] ? $::env(CONSTRAINTS_DIR) : "constraints"}]
foreach mode $modes {
  set reading_mode $mode
  read_sdc -mode $mode $constraints/$mode.sdc
}

# a scene for each mode and corner, with extracted or estimated parasitics
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
if {$spef ne ""} {
  read_spef -name routed $spef
}
foreach mode $modes {
  foreach corner $corners {
    set options [list -mode $mode -liberty [concat $libs($corner) $memory_lib]]
    if {$spef ne ""} {
      lappend options -spef routed
    }
    define_scene ${corner}_$mode {*}$options
  }
}
if {$spef ne ""} {
  set parasitics "extracted from $spef"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

foreach mode $modes {
  set_mode $mode
  set_propagated_clock [all_clocks]
}

# Clock network of each port, traced through the database. Buffers, inverters
# and clock gates make the tree, flops and memories are its sinks, and a gate's
# clock pin is measured too but left out of the skew, since it sits a gate delay
# upstream of its own registers.
proc tree_cell {master} {
  regexp {^(BUF|INV|HB|ICG|CKINV)} [$master getName]
}

set problems {}
foreach clock {clk hclk} {
  set clock_pins($clock) {}
  set tree_pins($clock) {}
  set buffers($clock) 0
  set nets [list [[$block findBTerm $clock] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[tree_cell $master]} {
        foreach output [$inst getITerms] {
          if {![$output isOutputSignal]} continue
          lappend tree_pins($clock) "[$inst getName]/[[$output getMTerm] getName]"
          if {[$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
        if {[string match ICG* [$master getName]]} {
          lappend clock_pins($clock) [list gate $pin]
        } else {
          incr buffers($clock)
          lappend tree_pins($clock) $pin
        }
      } elseif {[$master isBlock]} {
        if {[[$iterm getMTerm] getName] ni {rclk wclk}} {
          lappend problems "$clock reaches $pin, which is no memory clock pin"
        }
        lappend clock_pins($clock) [list memory $pin]
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend clock_pins($clock) [list register $pin]
      } else {
        lappend problems "$clock reaches $pin, which is no clock pin"
      }
    }
  }
}

# Every memory has both clock pins on a tree.
set memory_pins 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach name {rclk wclk} {
    set pin [list memory "[$inst getName]/$name"]
    if {$pin in $clock_pins(clk) || $pin in $clock_pins(hclk)} {
      incr memory_pins
    } else {
      lappend problems "memory clock pin [lindex $pin 1] is on no clock tree"
    }
  }
}

# A clock whose sinks hang straight on the port has no tree to judge.
foreach clock {clk hclk} {
  if {$buffers($clock) == 0} {
    lappend problems "$clock has no clock tree: no buffer between the port and its sinks"
  }
}

# late arrival of the rising edge at a pin or port in one scene
proc arrival {scene clock object} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $object]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.]+):(\[-0-9.]+)" $text -> early late]} {
    return ""
  }
  return $late
}

proc slew {scene pin} {
  with_output_to_variable text [list report_slews -scenes $scene -digits 3 [get_pins $pin]]
  if {![regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
    return ""
  }
  return [expr {max($rise, $fall)}]
}

proc range_of {entries} {
  if {![llength $entries]} { return "-" }
  set sorted [lsort -real -index 0 $entries]
  format "%.1f-%.1f" [lindex $sorted 0 0] [lindex $sorted end 0]
}

set report [open $::env(CLOCK_REPORT) w]
set pin_table [open [file rootname $::env(CLOCK_REPORT)].tsv w]
puts $pin_table "scene\tclock\tkind\tpin\tlatency_ps\tslew_ps"
puts $report "Clock tree of [$block getName] from $::env(CLOCK_DB), parasitics $parasitics."
puts $report "Latency is the late arrival of the rising edge with the SDC's derates, in ps. Insertion and"
puts $report "skew count flops and memory clock pins. Slew counts every pin of the tree.\n"
puts $report [format "%-6s %-6s %-5s %6s %6s %5s %7s %9s %8s %6s %13s %13s %6s %6s" \
  mode corner clock flops memory gates buffers insertion earliest skew memories gates slew limit]

set failures {}
set listings {}
foreach mode $modes {
  foreach corner $corners {
    set scene ${corner}_$mode
    foreach clock {clk hclk} {
      set limit [expr {[info exists clock_slew_limit($mode,$clock)] ? $clock_slew_limit($mode,$clock) : ""}]
      set port_arrival [arrival $scene $clock [get_ports $clock]]
      if {$port_arrival eq ""} {
        lappend problems "$scene: no $clock arrival at its port"
        continue
      }

      # latency at every clock pin
      array unset latencies
      foreach kind {register memory gate} { set latencies($kind) {} }
      foreach entry $clock_pins($clock) {
        lassign $entry kind pin
        set time [arrival $scene $clock [get_pins $pin]]
        if {$time eq ""} {
          lappend problems "$scene: no $clock arrival at $pin"
          continue
        }
        lappend latencies($kind) [list [expr {$time - $port_arrival}] $pin]
      }
      set sinks [lsort -real -index 0 [concat $latencies(register) $latencies(memory)]]
      if {![llength $sinks]} {
        lappend problems "$scene: no sink measured on $clock"
        continue
      }

      # slew at every pin of the tree
      set slews {}
      array unset slew_at
      foreach pin [concat $tree_pins($clock) [lmap entry $clock_pins($clock) { lindex $entry 1 }]] {
        set value [slew $scene $pin]
        if {$value eq ""} {
          lappend problems "$scene: no slew at $pin"
          continue
        }
        set slew_at($pin) $value
        lappend slews [list $value $pin]
        if {$limit ne "" && $value > $limit} {
          lappend failures "$scene $clock: slew [format %.1f $value] ps at $pin, limit $limit"
        }
      }
      set slews [lsort -real -decreasing -index 0 $slews]

      foreach kind {register memory gate} {
        foreach entry $latencies($kind) {
          lassign $entry latency pin
          set value [expr {[info exists slew_at($pin)] ? [format %.1f $slew_at($pin)] : "-"}]
          puts $pin_table "$scene\t$clock\t$kind\t$pin\t[format %.1f $latency]\t$value"
        }
      }

      lassign [lindex $sinks end] insertion latest_pin
      lassign [lindex $sinks 0] earliest earliest_pin
      set skew [expr {$insertion - $earliest}]
      puts $report [format "%-6s %-6s %-5s %6d %6d %5d %7d %9.1f %9.1f %8.1f %13s %13s %6.1f %6s" \
        $mode $corner $clock [llength $latencies(register)] [llength $latencies(memory)] \
        [llength $latencies(gate)] $buffers($clock) $insertion $earliest $skew \
        [range_of $latencies(memory)] [range_of $latencies(gate)] [lindex $slews 0 0] \
        [expr {$limit eq "" ? "none" : $limit}]]

      lappend listings "$scene $clock latest: [join [lmap entry [lrange [lreverse $sinks] 0 2] { format "%.1f %s" {*}$entry }] {, }]"
      lappend listings "$scene $clock earliest: [join [lmap entry [lrange $sinks 0 2] { format "%.1f %s" {*}$entry }] {, }]"
      lappend listings "$scene $clock largest slew: [join [lmap entry [lrange $slews 0 2] { format "%.1f %s" {*}$entry }] {, }]"

      if {$clock eq "clk" && $corner eq "SS" && $insertion > $insertion_limit} {
        lappend failures "$scene clk: insertion [format %.1f $insertion] ps at $latest_pin, limit $insertion_limit"
      }
      if {$skew > $skew_limit} {
        lappend failures "$scene $clock: skew [format %.1f $skew] ps from $earliest_pin to $latest_pin, limit $skew_limit"
      }
    }
  }
}
close $pin_table

puts $report "\nMemory clock pins on a tree: $memory_pins"
foreach mode $modes {
  foreach clock {clk hclk} {
    if {![info exists clock_slew_limit($mode,$clock)]} {
      puts $report "The $mode constraints set no slew limit on the $clock tree, so its largest slew is reported only."
    }
  }
}
puts $report "\n[join $listings \n]\n"

foreach line [concat $problems $failures] {
  puts $report "FAIL $line"
}
set verdict [expr {[llength $problems] + [llength $failures] ? "FAIL" : "PASS"}]
puts $report "CLOCK TREE $verdict: [llength $failures] over a limit, [llength $problems] not measured"
close $report

puts "CLOCK TREE $verdict: [llength $failures] over a limit, [llength $problems] not measured; see $::env(CLOCK_REPORT)"
if {$verdict ne "PASS"} {
  exit 1
}
