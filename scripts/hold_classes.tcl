# Hold buffers by class, and the hold slack that each class would have without them
#
# Each chain of hold buffers (cells named hold*) is classed by what it drives: a scan input, a memory
# input (straight or through one inverter), a register's data input (straight or through one inverter),
# or other logic. The buffers are then taken out of this session's copy of the design and every class's
# endpoints are timed at one corner in each mode, on placement estimates, so the report shows which
# mode and corner needs each class and how far the capture clock arrives after the launch clock.
# The timer gives a path's clock skew as launch minus capture, with the early launch and the late
# capture arrival and before the reconvergence credit, so the report turns its sign.

set corner $::env(HOLD_CORNER)
set report_file $::env(HOLD_REPORT)
set margin 20.0

# libraries of the corner, every threshold flavour
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set lib_files {}
foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
  foreach flavour {LVT RVT SLVT} {
    lappend lib_files [glob $lib_dir/asap7sc7p5t_${family}_${flavour}_${corner}_nldm_${date}.lib*]
  }
}
lappend lib_files $lib_dir/fakeregfile_128x64.lib
foreach file $lib_files {
  read_liberty $file
}

read_db $::env(HOLD_DB)
set block [ord::get_db_block]

proc is_hold {inst} {
  string match hold* [$inst getName]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The class of a sink, and the endpoint pins that its paths end at
proc sink_class {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return [list memory [list [pin_name $iterm]]]
  }
  set master_name [$master getName]
  if {[string match SDFH* $master_name] || [string match DFF* $master_name]} {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [list scan [list [pin_name $iterm]]]
    }
    return [list register [list [pin_name $iterm]]]
  }
  if {[string match INV* $master_name] || [string match BUF* $master_name]} {
    set ends {}
    set kinds {}
    foreach load [[[$inst getFirstOutput] getNet] getITerms] {
      if {![$load isInputSignal]} continue
      set load_master [[$load getInst] getMaster]
      if {[$load_master isBlock]} {
        lappend kinds memory
      } elseif {[string match SDFH* [$load_master getName]]} {
        lappend kinds register
      } else {
        lappend kinds other
      }
      lappend ends [pin_name $load]
    }
    set kinds [lsort -unique $kinds]
    set kind [expr {[llength $kinds] == 1 ? [lindex $kinds 0] : "other"}]
    return [list "$kind behind an inverter" $ends]
  }
  return [list "other ([regsub {x[0-9p]+f?_ASAP7.*} $master_name {}])" {}]
}

# chains and their classes
set buffers {}
array set chains {}
array set buffer_count {}
array set endpoints {}
foreach inst [$block getInsts] {
  if {![is_hold $inst]} continue
  lappend buffers [$inst getName]
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  if {$driver ne "NULL" && [is_hold [$driver getInst]]} continue

  set members 0
  set frontier [list $inst]
  set classes {}
  while {[llength $frontier]} {
    set frontier [lassign $frontier current]
    incr members
    foreach load [[[$current getFirstOutput] getNet] getITerms] {
      if {![$load isInputSignal]} continue
      if {[is_hold [$load getInst]]} {
        lappend frontier [$load getInst]
        continue
      }
      lassign [sink_class $load] class ends
      lappend classes $class
      if {[expr {$driver eq "NULL" || [string match input* [[$driver getInst] getName]]}]} {
        set class "input port to $class"
      }
      foreach end $ends {
        lappend endpoints($class) $end
      }
    }
  }
  # Chains fed from an input port, straight or through its input buffer, form classes of their own.
  set from_port [expr {$driver eq "NULL" || [string match input* [[$driver getInst] getName]]}]
  if {$from_port} {
    set classes [lmap class $classes { string cat "input port to " $class }]
  }
  set classes [lsort -unique $classes]
  set class [expr {[llength $classes] == 1 ? [lindex $classes 0] : "mixed: [join $classes {, }]"}]
  incr chains($class)
  incr buffer_count($class) $members
}

set report [open $report_file w]
puts $report "Hold buffers of [file tail $::env(HOLD_DB)], [llength $buffers] in all, at $corner"
puts $report ""
puts $report [format "%-32s %8s %8s" class chains buffers]
foreach class [lsort [array names chains]] {
  puts $report [format "%-32s %8d %8d" $class $chains($class) $buffer_count($class)]
}

# the design without them, on placement estimates
if {[llength $buffers]} {
  remove_buffers {*}$buffers
}
set ::clock_tree_built 1
set constraints [expr {[info exists ::env(CONSTRAINTS_DIR)] ? $::env(CONSTRAINTS_DIR) : "constraints"}]
foreach mode {func shift} {
  read_sdc -mode $mode $constraints/$mode.sdc
}
foreach mode {func shift} {
  define_scene $mode -mode $mode -liberty $lib_files
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

proc median {values} {
  set values [lsort -real $values]
  set count [llength $values]
  if {!$count} { return 0.0 }
  return [lindex $values [expr {$count / 2}]]
}

puts $report ""
puts $report "Hold slack without the buffers at $corner (ps), and the capture clock's arrival after the launch clock's"
puts $report "(late capture against early launch, before the reconvergence credit)"
puts $report [format "%-32s %-6s %7s %8s %8s %8s %9s %9s" class mode ends worst "below 0" "0 to 20" "skew med" "skew max"]
set examples {}
foreach class [lsort [array names endpoints]] {
  set pins [get_pins -quiet [lsort -unique $endpoints($class)]]
  if {![llength $pins]} continue
  foreach mode {func shift} {
    set slacks {}
    set skews {}
    set worst_end ""
    set worst 1e9
    foreach end [find_timing_paths -path_delay min -to $pins -scenes $mode -endpoint_path_count 1 -group_path_count 100000] {
      set slack [expr {[$end slack] / 1e-12}]
      lappend slacks $slack
      lappend skews [expr {-[$end clk_skew] / 1e-12}]
      if {$slack < $worst} {
        set worst $slack
        set worst_end [get_full_name [$end pin]]
      }
    }
    if {![llength $slacks]} {
      puts $report [format "%-32s %-6s %7d   no timed path" $class $mode 0]
      continue
    }
    set negative [llength [lmap slack $slacks { expr {$slack < 0 ? 1 : [continue]} }]]
    set margin_only [llength [lmap slack $slacks { expr {$slack >= 0 && $slack < $margin ? 1 : [continue]} }]]
    puts $report [format "%-32s %-6s %7d %8.1f %8d %8d %9.1f %9.1f" $class $mode [llength $slacks] $worst $negative \
      $margin_only [median $skews] [tcl::mathfunc::max {*}$skews]]
    lappend examples $mode $worst_end
  }
}
close $report

foreach {mode pin} $examples {
  report_checks -path_delay min -scenes $mode -to $pin -format full_clock_expanded >> $report_file
}
