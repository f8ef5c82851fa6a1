# Hand-off views read back in a fresh session and linked, the block's own netlist or a top around it

# READ_VIEWS_MODE=block links the hand-off netlist on the kit's views, the memory's and the block's.
# READ_VIEWS_MODE=top links a top that holds the block as a macro, from its LEF and Liberty alone.
set mode $::env(READ_VIEWS_MODE)
if {$mode ni {block top}} {
  error "READ_VIEWS_MODE is '$mode', not block or top"
}
set views $::env(VIEWS_DIR)
set design [expr {[info exists ::env(VIEWS_NAME)] ? $::env(VIEWS_NAME) : "merlin_nlu"}]
set platform $::env(PLATFORM_DIR)
set corners {SS TT FF}

set report [open $::env(READ_VIEWS_REPORT) w]
set failures 0
proc check {name passed detail} {
  puts $::report "[expr {$passed ? "PASS" : "FAIL"}]  $name: $detail"
  if {!$passed} {
    incr ::failures
  }
}

proc finish {} {
  puts $::report "READ VIEWS [expr {$::failures ? "FAIL" : "PASS"}] $::mode: $::failures failed"
  close $::report
  exit [expr {$::failures ? 1 : 0}]
}

define_corners {*}$corners

# LEF
read_lef $platform/lef/asap7_tech_1x_201209.lef
if {$mode eq "block"} {
  foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeregfile_128x64.lef
}
read_lef $views/$design.lef

# Liberty of each corner
# The memory has a typical view only, so every corner reads it.
set lib_dir $platform/lib/NLDM
foreach corner $corners {
  if {$mode eq "block"} {
    foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      foreach flavour {LVT RVT SLVT} {
        read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_${family}_${flavour}_${corner}_nldm_${date}.lib*]
      }
    }
    read_liberty -corner $corner $lib_dir/fakeregfile_128x64.lib
  }
  read_liberty -corner $corner $views/${design}_$corner.lib
}

# the block's pins in the abstract, by name, with their direction
set macro [[ord::get_db] findMaster $design]
if {$macro eq "NULL"} {
  check "abstract" 0 "no macro $design in $views/$design.lef"
  finish
}
set lef_pins {}
foreach mterm [$macro getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
  }
}

# Each corner's model has the abstract's pins with their directions.
foreach corner $corners {
  set cell [lindex [get_lib_cells ${design}_$corner/$design] 0]
  set problems {}
  if {$cell eq ""} {
    lappend problems "no cell $design in library ${design}_$corner"
  } else {
    dict for {name direction} $lef_pins {
      set port [$cell find_liberty_port $name]
      if {$port eq "NULL"} {
        lappend problems "$name missing"
      } elseif {[sta::liberty_port_direction $port] ne $direction} {
        lappend problems "$name [sta::liberty_port_direction $port], $direction in the abstract"
      }
    }
    foreach pin [get_lib_pins ${design}_$corner/$design/*] {
      set name [get_property $pin name]
      if {![dict exists $lef_pins $name] && ![$pin is_bus] && ![$pin is_pwr_gnd]} {
        lappend problems "$name not in the abstract"
      }
    }
  }
  check "model pins $corner" [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [lrange $problems 0 7] : "the [dict size $lef_pins] signal pins of the abstract, same directions"}]
}

if {$mode eq "block"} {
  read_verilog $views/$design.v
  if {[catch {link_design $design} message]} {
    check "link" 0 "the hand-off netlist does not link: $message"
    finish
  }
  set block [ord::get_db_block]

  # Every instance has a model, and none is a fill, tap or decap cell.
  set unresolved {}
  set physical {}
  set count 0
  foreach inst [$block getInsts] {
    incr count
    set master [$inst getMaster]
    set cell [sta::find_liberty_cell [$master getName]]
    if {$cell eq "NULL" || $cell eq ""} {
      lappend unresolved "[$inst getName] ([$master getName])"
    }
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {!$signal_pins} {
      lappend physical "[$inst getName] ([$master getName])"
    }
  }
  check "instances" [expr {$count > 0 && ![llength $unresolved]}] \
    [expr {[llength $unresolved] ? "[llength $unresolved] without a Liberty cell: [lrange $unresolved 0 4]" : "$count instances, each with a Liberty cell"}]
  check "physical cells" [expr {![llength $physical]}] \
    [expr {[llength $physical] ? "[llength $physical] in the netlist: [lrange $physical 0 4]" : "no fill, tap or decap cell in the netlist"}]

  # the netlist's ports against the abstract
  set problems {}
  set unloaded {}
  set netlist_pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    dict set netlist_pins $name 1
    set direction [string tolower [$bterm getIoType]]
    if {![dict exists $lef_pins $name]} {
      lappend problems "$name not in the abstract"
    } elseif {[dict get $lef_pins $name] ne $direction} {
      lappend problems "$name $direction, [dict get $lef_pins $name] in the abstract"
    }
    set net [$bterm getNet]
    if {$direction eq "input" && ($net eq "NULL" || ![llength [$net getITerms]])} {
      lappend unloaded $name
    }
  }
  dict for {name direction} $lef_pins {
    if {![dict exists $netlist_pins $name]} {
      lappend problems "$name not in the netlist"
    }
  }
  check "netlist ports" [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [lrange $problems 0 7] : "the [dict size $lef_pins] signal pins of the abstract, same directions"}]
  if {[llength $unloaded]} {
    puts $report "      inputs that drive nothing inside: $unloaded"
  }

  # Each model times every port: setup and hold on each input against a clock, clock to output on
  # each output, and a capacitance on each clock pin. The functional models hold scan_en and
  # test_mode at 0, and an input that drives nothing has no arc.
  set static_inputs {scan_en test_mode}
  foreach corner $corners {
    set cell [lindex [get_lib_cells ${design}_$corner/$design] 0]
    set roles {}
    foreach arc_set [$cell timing_arc_sets] {
      set from [[$arc_set from] name]
      set to [[$arc_set to] name]
      dict lappend roles $to "[$arc_set role] $from"
    }
    set clocks {}
    set missing {}
    dict for {name direction} $lef_pins {
      set port [$cell find_liberty_port $name]
      if {$port eq "NULL"} continue
      set arcs [expr {[dict exists $roles $name] ? [dict get $roles $name] : {}}]
      if {[sta::liberty_port_property $port is_clock]} {
        lappend clocks $name
        if {[$port capacitance NULL max] <= 0} {
          lappend missing "$name has no capacitance"
        }
      } elseif {$direction eq "input" && $name ni $static_inputs && $name ni $unloaded} {
        foreach role {setup hold} {
          if {![llength [lsearch -all -glob $arcs "$role *"]]} {
            lappend missing "$name has no $role arc"
          }
        }
      } elseif {$direction eq "output" && ![llength [lsearch -all -glob $arcs "Reg Clk to Q *"]]} {
        lappend missing "$name has no clock-to-output arc"
      }
    }
    if {![llength $clocks]} {
      lappend missing "no clock pin"
    }
    check "model arcs $corner" [expr {![llength $missing]}] \
      [expr {[llength $missing] ? "[llength $missing] missing: [lrange $missing 0 7]" : "setup and hold on every clocked input, clock to output on every output, capacitance on $clocks"}]
  }
  finish
}

# A top with one copy of the block, each pin on a top port of the same name
set buses {}
dict for {name direction} $lef_pins {
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
    dict lappend buses $base $bit
    dict set bus_direction $base $direction
  } else {
    dict set buses $name {}
    dict set bus_direction $name $direction
  }
}
set top_file $::env(READ_VIEWS_TOP)
set handle [open $top_file w]
puts $handle "module ${design}_top ([join [dict keys $buses] {, }]);"
dict for {name bits} $buses {
  set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
  puts $handle "  [dict get $bus_direction $name] $range$name;"
}
puts $handle "  $design u_nlu ([join [lmap name [dict keys $buses] { string cat ".$name\($name\)" }] {, }]);"
puts $handle "endmodule"
close $handle

read_verilog $top_file
if {[catch {link_design ${design}_top} message]} {
  check "link" 0 "the top does not link: $message"
  finish
}
set inst [[ord::get_db_block] findInst u_nlu]
set connected 0
foreach iterm [$inst getITerms] {
  if {[$iterm getNet] ne "NULL"} {
    incr connected
  }
}
check "link" [expr {$connected == [dict size $lef_pins]}] "${design}_top holds u_nlu as [[$inst getMaster] getName], $connected of [dict size $lef_pins] signal pins connected"

# The top times through the model at every corner, and each corner takes its own model, so the
# clock to output falls from SS to FF.
set core_period [expr {[info exists ::env(VIEWS_CORE_PERIOD)] ? $::env(VIEWS_CORE_PERIOD) : 1000}]
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_propagated_clock [all_clocks]
set_input_delay 0 -clock clk [get_ports -filter "direction == input" {in_* out_*}]
set_output_delay 0 -clock clk [get_ports -filter "direction == output" {in_* out_*}]
set_load 10 [all_outputs]
set arrivals {}
foreach corner $corners {
  set output_paths [find_timing_paths -scenes $corner -path_delay max -to [get_ports {out_data[0]}]]
  set input_paths [find_timing_paths -scenes $corner -path_delay min_max -from [get_ports {in_data[0]}]]
  set arrival [expr {[llength $output_paths] ? [get_property [lindex $output_paths 0] arrival] : "none"}]
  lappend arrivals $arrival
  check "top timing $corner" [expr {[llength $output_paths] == 1 && [llength $input_paths] == 2}] \
    "out_data\[0\] arrives at $arrival, [llength $input_paths] checks from in_data\[0\] at the block's pin"
}
check "top corners" [expr {"none" ni $arrivals && [lindex $arrivals 0] > [lindex $arrivals 1] && [lindex $arrivals 1] > [lindex $arrivals 2]}] \
  "clock to out_data\[0\] at [join $corners {, }]: [join $arrivals {, }]"
finish
