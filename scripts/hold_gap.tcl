# Hold slack by endpoint at the fast corner, as the flow's repair saw it and as sign-off sees it

set step $::env(GAP_STEP)
set near_limit 40.0

proc fail {text} {
  puts "HOLD GAP FAIL: $text"
  exit 1
}

proc input_file {name} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
  set file $::env($name)
  if {![file isfile $file] || [file size $file] == 0} {
    fail "$name: no such file or an empty one: $file"
  }
  return $file
}

proc corner_libraries {corner} {
  set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
  set files {}
  foreach flavour {LVT RVT SLVT} {
    foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      set file [glob $lib_dir/asap7sc7p5t_${family}_${flavour}_${corner}_nldm_${date}.lib*]
      if {$family eq "SEQ" && [info exists ::env(GAP_SEQ_DIR)] && $::env(GAP_SEQ_DIR) ne ""} {
        set file $::env(GAP_SEQ_DIR)/[file tail $file]
      }
      lappend files $file
    }
  }
  lappend files $lib_dir/fakeregfile_128x64.lib
  return $files
}

# The worst hold path of every endpoint, in ps, in the array named by the caller
proc endpoint_paths {slacks_name paths_name args} {
  upvar 1 $slacks_name slacks $paths_name paths
  foreach end [find_timing_paths -path_delay min -group_path_count 100000000 -endpoint_path_count 1 {*}$args] {
    set name [get_full_name [$end pin]]
    set slack [expr {[$end slack] / 1e-12}]
    if {[info exists slacks($name)] && $slacks($name) <= $slack} continue
    set slacks($name) $slack
    set paths($name) $end
  }
  if {![array size slacks]} {
    fail "no endpoint has a hold check"
  }
}

proc start_name {end} {
  get_full_name [get_property $end startpoint]
}

# hold buffers in a row in front of an input pin
proc hold_buffers {iterm} {
  set count 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match hold* [[$driver getInst] getName]]} break
    incr count
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $count
}

proc db_instance {name} {
  set cells [get_cells -quiet $name]
  if {[llength $cells] != 1} {
    fail "no instance $name in the layout"
  }
  sta::sta_to_db_inst [lindex $cells 0]
}

# cells with a signal pin, so that fill and taps do not count
proc logic_cells {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![info exists ::logic_master($master)]} {
      set ::logic_master($master) 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} { set ::logic_master($master) 1 }
      }
    }
    incr count $::logic_master($master)
  }
  return $count
}

proc clock_leaf {inst} {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} { return - }
  foreach iterm [[$clock_pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} { return [[$iterm getInst] getName] }
  }
  return -
}

# flow view: the flow's database and its own SDC, on its estimates, at its fast corner
if {$step eq "estimate"} {
  set parasitics $::env(GAP_PARASITICS)
  define_corners slow fast
  foreach {corner tag} {slow SS fast FF} {
    foreach file [corner_libraries $tag] {
      read_liberty -corner $corner $file
    }
  }
  read_db [input_file GAP_DB]
  read_sdc [input_file GAP_SDC]
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_propagated_clock [all_clocks]
  estimate_parasitics -$parasitics

  endpoint_paths slacks paths -corner fast
  set table [open $::env(GAP_TABLE) w]
  puts $table "# flow: $::env(GAP_DB), $::env(GAP_SDC), $parasitics estimate, fast corner, [logic_cells] cells"
  foreach name [lsort [array names slacks]] {
    puts $table [format "%s\t%.3f\t%s" $name $slacks($name) [start_name $paths($name)]]
  }
  close $table
  puts "HOLD GAP: [array size slacks] endpoints, $parasitics estimate"
  exit 0
}

# sign-off view: the final layout, an extraction and one mode's SDC at FF
if {$step eq "extracted"} {
  set mode $::env(GAP_MODE)
  set spef [input_file GAP_SPEF]
  foreach file [corner_libraries FF] {
    read_liberty $file
  }
  if {[info exists ::env(GAP_DB)] && $::env(GAP_DB) ne ""} {
    set layout [input_file GAP_DB]
    read_db $layout
  } else {
    set layout [input_file GAP_DEF]
    read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
    foreach lef [lsort [glob $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef]] {
      read_lef $lef
    }
    read_lef $::env(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
    read_def $layout
  }
  set block [ord::get_db_block]

  # An extraction of another design would leave every net unannotated and time the layout without wires.
  set header [open $spef]
  set design ""
  while {[gets $header line] >= 0 && $design eq ""} {
    regexp {^\*DESIGN\s+"?([^"]+)"?} $line -> design
  }
  close $header
  if {$design ne [$block getName]} {
    fail "$spef is an extraction of '$design', not of [$block getName]"
  }
  read_spef $spef

  # The constraints source their neighbours by relative path, so this runs from the top of the checkout.
  set ::clock_tree_built 1
  set constraints [expr {[info exists ::env(CONSTRAINTS_DIR)] ? $::env(CONSTRAINTS_DIR) : "constraints"}]
  read_sdc $constraints/$mode.sdc
  set_propagated_clock [all_clocks]

  # Path ends are read out before any other query of the timer, which may free them.
  endpoint_paths slacks paths
  foreach name [array names slacks] {
    set end $paths($name)
    set pin [$end pin]
    set start [get_property $end startpoint]
    set ends($name) [list [get_full_name $start] [$pin is_top_level_port] [$start is_top_level_port] \
      [expr {[$pin is_top_level_port] ? "" : [get_full_name [$pin instance]]}] \
      [expr {[$start is_top_level_port] ? "" : [get_full_name [$start instance]]}]]
  }
  array unset paths

  set table [open $::env(GAP_TABLE) w]
  puts $table "# $mode: $layout, $spef, FF, [logic_cells] cells"
  foreach name [lsort [array names slacks]] {
    lassign $ends($name) start_name end_is_port start_is_port end_inst_name start_inst_name
    set pin_name [lindex [split $name /] end]
    set launch_leaf -
    set capture_leaf -
    set skew ""
    set buffers 0
    if {!$end_is_port} {
      set inst [db_instance $end_inst_name]
      set buffers [hold_buffers [$inst findITerm $pin_name]]
    }

    # class by endpoint, then by startpoint
    if {$end_is_port} {
      set class "output port"
    } elseif {$start_is_port} {
      set class "input port"
    } else {
      set launch [db_instance $start_inst_name]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        set class "memory input"
      } elseif {[string match ICG* [$master getName]]} {
        set class "clock gate"
      } elseif {$pin_name eq "SI"} {
        set class "scan link"
      } elseif {$pin_name eq "D"} {
        set class "register"
      } else {
        set class other
      }
      if {$class in {"scan link" register} && [$launch findITerm CLK] ne "NULL"} {
        set launch_leaf [clock_leaf $launch]
        set capture_leaf [clock_leaf $inst]
        # Both arrivals are late ones, so that the derates' spread, which the credit mostly returns, stays out.
        set capture_clock [get_property [get_pins $end_inst_name/CLK] arrival_max_rise]
        set launch_clock [get_property [get_pins $start_inst_name/CLK] arrival_max_rise]
        set skew [format %.3f [expr {$capture_clock - $launch_clock}]]
      }
    }
    puts $table [join [list $name [format %.3f $slacks($name)] $class $start_name \
      $launch_leaf $capture_leaf $skew $buffers] \t]
  }
  close $table
  puts "HOLD GAP: [array size slacks] endpoints, $mode"
  exit 0
}

if {$step ne "compare"} {
  fail "GAP_STEP is '$step', not estimate, extracted or compare"
}

# tables of GAP_DIR: endpoint, slack and the rest of the line, and the first line, which names the inputs
proc read_table {file rows_name} {
  upvar 1 $rows_name rows
  if {![file isfile $file]} {
    fail "no table $file"
  }
  set channel [open $file]
  gets $channel source
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    set rows([lindex $fields 0]) [lrange $fields 1 end]
  }
  close $channel
  if {![array size rows]} {
    fail "$file has no endpoint"
  }
  return [string range $source 2 end]
}

proc rank {sorted fraction} {
  lindex $sorted [expr {max(0, int(ceil($fraction * [llength $sorted])) - 1)}]
}

# count, min, median, 95th and 99th percentile and max, nearest rank
proc statistics {values} {
  set sorted [lsort -real $values]
  list [llength $sorted] [lindex $sorted 0] [rank $sorted 0.5] [rank $sorted 0.95] [rank $sorted 0.99] [lindex $sorted end]
}

proc statistics_line {label values} {
  if {![llength $values]} {
    return [format "%-24s %6d" $label 0]
  }
  format "%-24s %6d %7.1f %7.1f %7.1f %7.1f %7.1f" $label {*}[statistics $values]
}

set dir $::env(GAP_DIR)
set modes {func shift}
set classes {"scan link" register "memory input" "input port" "output port" "clock gate" other}
set sources {}
lappend sources [read_table $dir/flow_grt.tsv flow_grt]
lappend sources [read_table $dir/flow_placement.tsv flow_placement]
foreach mode $modes {
  lappend sources [read_table $dir/signoff_$mode.tsv signoff_$mode]
}
set layout_tables [expr {[file isfile $dir/layout_func.tsv] && [file isfile $dir/layout_shift.tsv]}]
if {$layout_tables} {
  foreach mode $modes {
    lappend sources [read_table $dir/layout_$mode.tsv layout_$mode]
  }
}

# Both views must hold one netlist and one set of endpoints: the same count of cells, and the same hold endpoints in
# the flow and in each mode. A clock stopped in one mode would otherwise only shrink the table.
foreach source $sources {
  set cells ?
  regexp {, (\d+) cells$} $source -> cells
  lappend cell_counts $cells
}
if {[llength [lsort -unique $cell_counts]] != 1} {
  fail "the tables are of different netlists, with [join $cell_counts {, }] cells"
}

set report [open $dir/hold_gap.txt w]
puts $report "Hold gap at the fast corner: flow slack minus sign-off slack by endpoint (ps)"
puts $report ""
foreach source $sources {
  puts $report "  $source"
}
puts $report ""
set unmatched {}
foreach mode $modes {
  set missing 0
  foreach name [array names signoff_$mode] {
    if {![info exists flow_grt($name)] || ![info exists flow_placement($name)]} {
      incr missing
      if {[llength $unmatched] < 10} { lappend unmatched "$mode $name" }
    }
  }
  set flow_only [llength [lmap name [array names flow_grt] { expr {[info exists signoff_${mode}($name)] ? [continue] : 1} }]]
  puts $report [format "%-5s %6d sign-off endpoints, %d of them without a flow slack; %d flow endpoints that the mode does not time" \
    $mode [array size signoff_$mode] $missing $flow_only]
  if {$missing || $flow_only} {
    lappend failed "$mode $missing without a flow slack and $flow_only untimed"
  }
}
if {[info exists failed]} {
  close $report
  file delete $dir/hold_gap.txt
  set examples [expr {[llength $unmatched] ? ", such as [join [lrange $unmatched 0 2] {, }]" : ""}]
  fail "the endpoints differ: [join $failed {, }]$examples"
}

# The gap is the flow's slack minus sign-off's, so a positive gap is margin that the repair needs.
set gaps [open $dir/gaps.tsv w]
puts $gaps "mode\tclass\tendpoint\tflow_grt_ps\tflow_placement_ps\tsignoff_ps\tgap_grt_ps\tgap_placement_ps\tsame_leaf\tskew_ps\thold_buffers"
foreach mode $modes {
  foreach class $classes {
    set all($mode,$class) {}
    set near($mode,$class) {}
    set placement($mode,$class) {}
    set timer($mode,$class) {}
  }
  foreach name [lsort [array names signoff_$mode]] {
    lassign [set signoff_${mode}($name)] slack class start launch_leaf capture_leaf skew buffers
    set flow [lindex $flow_grt($name) 0]
    set placed [lindex $flow_placement($name) 0]
    set gap [expr {$flow - $slack}]
    lappend all($mode,$class) $gap
    if {$flow < $near_limit} {
      lappend near($mode,$class) $gap
    }
    lappend placement($mode,$class) [expr {$placed - $slack}]
    if {$layout_tables && [info exists layout_${mode}($name)]} {
      lappend timer($mode,$class) [expr {[lindex [set layout_${mode}($name)] 0] - $slack}]
    }
    set same ""
    if {$class eq "scan link" && $launch_leaf ne "-"} {
      set same [expr {$launch_leaf eq $capture_leaf}]
      lappend links($mode,$same) [list $gap $skew $slack $buffers]
    }
    puts $gaps [join [list $mode $class $name $flow $placed $slack [format %.3f $gap] \
      [format %.3f [expr {$placed - $slack}]] $same $skew $buffers] \t]
  }
}
close $gaps

set heading [format "%-24s %6s %7s %7s %7s %7s %7s" class count min median p95 p99 max]
proc table {title values_name} {
  upvar 1 $values_name values
  puts $::report ""
  puts $::report $title
  foreach mode $::modes {
    puts $::report ""
    puts $::report "$mode"
    puts $::report $::heading
    set every {}
    foreach class $::classes {
      if {![llength $values($mode,$class)]} continue
      puts $::report [statistics_line $class $values($mode,$class)]
      lappend every {*}$values($mode,$class)
    }
    puts $::report [statistics_line "all" $every]
  }
}

table "Gap, global-route estimate, every endpoint" all
table "Gap, global-route estimate, endpoints under $near_limit ps in the flow" near
table "Gap, placement estimate, every endpoint" placement
if {$layout_tables} {
  table "Timer part: the layout tool's slack on the same extraction minus sign-off's" timer
}

# Scan links by clock leaf, with the capture clock's arrival minus the launch clock's
foreach mode $modes {
  puts $report ""
  puts $report "Scan links, $mode: flops on one clock leaf or on two"
  puts $report [format "%-10s %6s %9s %9s %9s %9s %9s %9s %9s %9s" leaves links "skew med" "skew p95" "skew max" \
    "gap p99" "gap max" "worst" buffered buffers]
  foreach same {1 0} label {same different} {
    if {![info exists links($mode,$same)]} continue
    set gap_values [lmap link $links($mode,$same) { lindex $link 0 }]
    set skews [lsort -real [lmap link $links($mode,$same) { lindex $link 1 }]]
    set slacks [lmap link $links($mode,$same) { lindex $link 2 }]
    set buffer_counts [lmap link $links($mode,$same) { lindex $link 3 }]
    set buffered [llength [lmap count $buffer_counts { expr {$count > 0 ? 1 : [continue]} }]]
    lassign [statistics $gap_values] count - - - gap_p99 gap_max
    puts $report [format "%-10s %6d %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f %9d %9d" $label $count [rank $skews 0.5] \
      [rank $skews 0.95] [lindex $skews end] $gap_p99 $gap_max [tcl::mathfunc::min {*}$slacks] $buffered \
      [tcl::mathop::+ {*}$buffer_counts]]
  }
}
close $report
puts "HOLD GAP DONE: [array size signoff_func] func and [array size signoff_shift] shift endpoints, $dir/hold_gap.txt"
