# Pin placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [expr {double([[$block getDieArea] dx]) / $dbu}]
set height [expr {double([[$block getDieArea] dy]) / $dbu}]
set band [expr {$height / 8.0}]
set pitch 0.576

# Lane i owns band i of eight across the height, lane 0 at the south. Its input and output bits use the
# same pitch from the same offset in the band, so the top routes each lane straight across.
set data_offset [expr {($band - 15 * $pitch) / 2.0}]
set west_controls {}
set east_controls {}
set south {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {[regexp {^in_data\[([0-9]+)\]$} $name -> bit]} {
    set y [expr {($bit / 16) * $band + $data_offset + ($bit % 16) * $pitch}]
    place_pin -pin_name $name -layer M4 -location [list 0 $y] -force_to_die_boundary
  } elseif {[regexp {^out_data\[([0-9]+)\]$} $name -> bit]} {
    set y [expr {($bit / 8) * $band + $data_offset + ($bit % 8) * $pitch}]
    place_pin -pin_name $name -layer M4 -location [list $width $y] -force_to_die_boundary
  } elseif {[string match in_* $name]} {
    lappend west_controls $name
  } elseif {[string match out_* $name]} {
    lappend east_controls $name
  } else {
    lappend south $name
  }
}

# stream controls centred on the line between bands 3 and 4
set west_controls [lsort -dictionary $west_controls]
set y [expr {4 * $band - ([llength $west_controls] - 1) * $pitch / 2.0}]
foreach name $west_controls {
  place_pin -pin_name $name -layer M4 -location [list 0 $y] -force_to_die_boundary
  set y [expr {$y + $pitch}]
}
set east_controls [lsort -dictionary $east_controls]
set y [expr {4 * $band - ([llength $east_controls] - 1) * $pitch / 2.0}]
foreach name $east_controls {
  place_pin -pin_name $name -layer M4 -location [list $width $y] -force_to_die_boundary
  set y [expr {$y + $pitch}]
}

# south edge
set scan_inputs [lsort -dictionary [lsearch -all -inline $south scan_in*]]
set ahb_inputs {}
set ahb_outputs {}
foreach name [lsort -dictionary [lsearch -all -inline $south ahb_*]] {
  if {[[$block findBTerm $name] getIoType] eq "INPUT"} { lappend ahb_inputs $name } else { lappend ahb_outputs $name }
}

# clk enters at the middle of the edge, with the other clock, reset and test pins either side of it
set singles [lsort -dictionary [lsearch -all -inline -not -regexp $south {^(scan_in|scan_out|ahb_)|^clk$}]]
set half [expr {[llength $singles] / 2}]
set singles [linsert $singles $half clk]
set centre [expr {$width / 2.0}]
set single_pitch 2.304
set x [expr {$centre - $half * $single_pitch}]
foreach name $singles {
  place_pin -pin_name $name -layer M5 -location [list $x 0] -force_to_die_boundary
  set x [expr {$x + $single_pitch}]
}

set bus_pitch 0.384
set x [expr {$centre - ($half + 1) * $single_pitch - [llength $ahb_inputs] * $bus_pitch}]
foreach name $ahb_inputs {
  place_pin -pin_name $name -layer M5 -location [list $x 0] -force_to_die_boundary
  set x [expr {$x + $bus_pitch}]
}
set x [expr {$centre + ([llength $singles] - $half) * $single_pitch}]
foreach name $ahb_outputs {
  place_pin -pin_name $name -layer M5 -location [list $x 0] -force_to_die_boundary
  set x [expr {$x + $bus_pitch}]
}

# Chain i's scan_in and scan_out sit side by side, half the pairs in each outer third.
set pairs [llength $scan_inputs]
set per_third [expr {($pairs + 1) / 2}]
set spacing [expr {$width / 3.0 / $per_third}]
set index 0
foreach name $scan_inputs {
  regexp {\[([0-9]+)\]} $name -> chain
  set x [expr {($index % $per_third + 0.5) * $spacing}]
  if {$index >= $per_third} { set x [expr {$x + 2.0 * $width / 3.0}] }
  place_pin -pin_name $name -layer M5 -location [list $x 0] -force_to_die_boundary
  place_pin -pin_name "scan_out\[$chain\]" -layer M5 -location [list [expr {$x + $bus_pitch}] 0] -force_to_die_boundary
  incr index
}
