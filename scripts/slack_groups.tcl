# Setup endpoints under a slack limit on a routed netlist with its extraction, for scripts/slack_groups.py

proc fail {text} {
  puts "SLACK GROUPS FAIL: $text"
  exit 1
}

proc input_file {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  set file $::env($name)
  if {![file isfile $file] || [file size $file] == 0} {
    fail "$name: no such file or an empty one: $file"
  }
  return $file
}

set top $::env(SLACK_TOP)
set netlist [input_file SLACK_NETLIST]
set spef [input_file SLACK_SPEF]
set sdc [input_file SLACK_SDC]
set limit [expr {[info exists ::env(SLACK_LIMIT)] ? double($::env(SLACK_LIMIT)) : 0.0}]

# SS libraries, every threshold flavour
# The sequential ones come from SLACK_SEQ_DIR, copies without the condition on the clock gates'
# falling clock arc, which would stop every gated clock in shift mode.
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach flavour {LVT RVT SLVT} {
  foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set file [glob $lib_dir/asap7sc7p5t_${family}_${flavour}_SS_nldm_${date}.lib*]
    if {$family eq "SEQ"} {
      set file $::env(SLACK_SEQ_DIR)/[file tail $file]
      if {![file isfile $file]} {
        fail "no sequential library copy $file"
      }
    }
    read_liberty $file
  }
}
read_liberty $lib_dir/fakeregfile_128x64.lib
if {abs([sta::unit_scale time] / 1e-12 - 1.0) > 1e-6} {
  fail "library time unit is [sta::unit_scale time] s, not ps"
}

# netlist
set lef_dir $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $lef_dir/asap7sc7p5t_28_*_1x_220121a.lef]] {
  read_lef $lef
}
read_lef $lef_dir/fakeregfile_128x64.lef
read_verilog $netlist
link_design $top

# An extraction of another design would leave every net unannotated and time the netlist without wires.
set header [open $spef]
set design ""
while {$design eq "" && [gets $header line] >= 0} {
  regexp {^\*DESIGN\s+"?([^"]+)"?} $line -> design
}
close $header
if {$design ne $top} {
  fail "$spef is an extraction of '$design', not of $top"
}
read_spef $spef

# Only drivers without a load may lack wires.
sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unloaded 0
set loaded {}
foreach line [split $annotation \n] {
  set name [lindex $line 0]
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 1} {
    set net [$pin net]
  } elseif {[llength [get_ports -quiet $name]] == 1} {
    set net [get_nets -quiet $name]
  } else {
    continue
  }
  if {[llength $net] && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend loaded $name
  } else {
    incr unloaded
  }
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  fail "no parasitic annotation report"
}
puts "SLACK GROUPS: $unannotated unannotated drivers, $unloaded of them without a load"
if {[llength $loaded]} {
  fail "[llength $loaded] drivers with loads have no parasitics, such as [lindex $loaded 0]"
}

# The constraints source their neighbours by relative path, so this runs from the top of the checkout.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# every setup endpoint, its worst path only
set all_ends [find_timing_paths -path_delay max -group_path_count 100000000 -endpoint_path_count 1]
if {![llength $all_ends]} {
  fail "no setup endpoint is timed"
}
set timed {}
set worst ""
foreach end $all_ends {
  set name [get_full_name [$end pin]]
  set slack [expr {[$end slack] / 1e-12}]
  if {![dict exists $timed $name] || $slack < [dict get $timed $name]} {
    dict set timed $name $slack
  }
  if {$worst eq "" || $slack < $worst} { set worst $slack }
}
puts [format "SLACK GROUPS: %d setup endpoints, worst slack %.2f ps" [dict size $timed] $worst]

proc pin_kind {pin} {
  if {[$pin is_top_level_port]} { return port }
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {[get_property $cell is_macro]} { return "memory $master" }
  return "cell $master"
}

proc clock_name {clock} {
  if {$clock eq "NULL" || $clock eq ""} { return - }
  get_name $clock
}

# endpoint table and the data path of every path under the limit
set table [open $::env(SLACK_TABLE) w]
set paths [open $::env(SLACK_PATHS) w]
puts $table "# $top: $netlist, $spef, $sdc, SS, [dict size $timed] setup endpoints, worst [format %.2f $worst] ps, limit $limit ps"
puts $table [join {endpoint slack startpoint group start_clock end_clock depth data_delay start_kind end_kind} \t]
set kept 0
foreach end [find_timing_paths -path_delay max -group_path_count 100000000 -endpoint_path_count 1 -slack_max $limit] {
  set slack [expr {[$end slack] / 1e-12}]
  set end_pin [$end pin]
  set name [get_full_name $end_pin]
  if {$slack >= $limit || [dict get $timed $name] < $slack} continue
  if {[info exists listed($name)]} continue
  set listed($name) 1
  set start_pin [get_property $end startpoint]
  set group [expr {[$end is_path_delay] ? "path delay" : [clock_name [$end target_clk]]}]

  # Logic depth counts the cells after the startpoint, buffers included.
  set points [get_property $end points]
  set depth 0
  set first ""
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$first eq ""} { set first $arrival }
    if {[$pin is_top_level_port]} {
      puts $paths [join [list $name [get_full_name $pin] port [format %.1f $arrival]] \t]
      continue
    }
    if {[get_property $pin direction] ne "output"} continue
    if {$pin ne $start_pin} { incr depth }
    puts $paths [join [list $name [get_full_name $pin] [get_property [get_cells -of_objects $pin] ref_name] \
      [format %.1f $arrival]] \t]
  }
  set data_delay [expr {$arrival - $first}]
  puts $table [join [list $name [format %.2f $slack] [get_full_name $start_pin] $group \
    [clock_name [get_property $end startpoint_clock]] [clock_name [get_property $end endpoint_clock]] \
    $depth [format %.1f $data_delay] [pin_kind $start_pin] [pin_kind $end_pin]] \t]
  incr kept
}
close $table
close $paths
puts [format "SLACK GROUPS: %d endpoints under %s ps" $kept $limit]
exit 0
