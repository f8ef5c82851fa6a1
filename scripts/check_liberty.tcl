# Port arcs of a Liberty model against the routed block's own timing at the model's corner

set corner $::env(VIEWS_CORNER)
set view_file $::env(CHECK_LIBERTY)
set platform $::env(PLATFORM_DIR)
set design [expr {[info exists ::env(VIEWS_NAME)] ? $::env(VIEWS_NAME) : "merlin_nlu"}]
set spef $::env(VIEWS_DIR)/${design}_$corner.spef
set estimate [expr {[info exists ::env(VIEWS_ESTIMATE)] && $::env(VIEWS_ESTIMATE) eq "1"}]
set tolerance 10.0

# The model is read and the block timed at each of these slews on every input, clock pins included.
set slews {0 20}

# Every output drives this load (fF), as in views.sdc. It is set again here, ahead of the parasitics,
# so that the model is read at a known load.
set load 10.0

set report [open $::env(CHECK_REPORT) w]
set failures 0
proc fail {text} {
  puts $::report "FAIL $text"
  incr ::failures
}

proc finish {} {
  if {$::failures} {
    puts $::report "LIBERTY CHECK FAIL $::corner: $::failures problems"
  } else {
    puts $::report "LIBERTY CHECK PASS $::corner"
  }
  close $::report
  exit [expr {$::failures ? 1 : 0}]
}

# templates, pin directions and capacitances, and timing groups of a Liberty model
proc read_model {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  regsub -all {/\*.*?\*/} $text {} text
  regsub -all {\\\n} $text {} text
  set text [string map [list "\{" "\{\n" ";" ";\n" "\}" "\n\}\n"] $text]

  set templates {}
  set directions {}
  set capacitances {}
  set arcs {}
  set stack {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq ""} continue

    if {[regexp {^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$} $line -> group name]} {
      lappend stack $group
      switch $group {
        lu_table_template { dict set templates $name {variables {} indices {}} ; set template $name }
        bus { set bus_direction "" }
        pin - pg_pin {
          set pin $name
          dict set directions $pin [expr {[lindex $stack end-1] eq "bus" ? $bus_direction : ""}]
        }
        timing { set arc [dict create pin $pin related "" type "" tables {}] }
        rise_constraint - fall_constraint - cell_rise - cell_fall {
          set table [dict create kind $group template $name indices {} values {}]
        }
      }
    } elseif {$line eq "\}"} {
      switch [lindex $stack end] {
        timing { lappend arcs $arc }
        rise_constraint - fall_constraint - cell_rise - cell_fall { dict lappend arc tables $table }
      }
      set stack [lrange $stack 0 end-1]
    } elseif {[regexp {^(\w+)\s*:\s*"?([^";]*)"?\s*;$} $line -> key value]} {
      switch [lindex $stack end],$key {
        bus,direction { set bus_direction $value }
        pin,direction { dict set directions $pin $value }
        pin,capacitance - pin,rise_capacitance - pin,fall_capacitance { dict set capacitances $pin $key $value }
        pg_pin,pg_type { dict set directions $pin [string map {primary_power power primary_ground ground} $value] }
        timing,related_pin { dict set arc related $value }
        timing,timing_type { dict set arc type $value }
        lu_table_template,variable_1 - lu_table_template,variable_2 {
          dict set templates $template variables [string index $key end] $value
        }
      }
    } elseif {[regexp {^(\w+)\s*\((.*)\)\s*;$} $line -> key value]} {
      set rows [lmap row [regexp -all -inline {"[^"]*"} $value] { split [string trim $row \"] , }]
      switch -glob [lindex $stack end],$key {
        lu_table_template,index_? { dict set templates $template indices [string index $key end] [lindex $rows 0] }
        *_constraint,index_? - cell_*,index_? { dict set table indices [string index $key end] [lindex $rows 0] }
        *_constraint,values - cell_*,values { dict set table values $rows }
      }
    }
  }
  if {[llength $stack]} {
    error "$file ends inside a group ([join $stack /])"
  }
  list $templates $directions $capacitances $arcs
}

# position of x on an index: the segment below it and the fraction along it, extrapolated at the ends
proc locate {index x} {
  set last [expr {[llength $index] - 1}]
  if {$last < 1} {
    return {0 0.0}
  }
  set segment 0
  while {$segment < $last - 1 && $x > [lindex $index $segment+1]} {
    incr segment
  }
  set low [lindex $index $segment]
  set high [lindex $index $segment+1]
  list $segment [expr {($x - $low) / double($high - $low)}]
}

# table value at the point given as {variable value ...}, interpolated between its neighbours
proc table_value {table templates point} {
  set values [dict get $table values]
  if {[dict get $table template] eq "scalar"} {
    return [lindex $values 0 0]
  }
  set template [dict get $templates [dict get $table template]]
  set variables [dict get $template variables]
  set indices [dict merge [dict get $template indices] [dict get $table indices]]
  set position {}
  foreach axis {1 2} {
    if {![dict exists $variables $axis]} {
      lappend position 0 0.0
      continue
    }
    set variable [dict get $variables $axis]
    if {![dict exists $point $variable]} {
      error "table variable $variable has no value here"
    }
    lappend position {*}[locate [dict get $indices $axis] [dict get $point $variable]]
  }
  lassign $position row row_fraction column column_fraction
  if {[llength $values] == 1 && ![dict exists $variables 2]} {
    set values [lmap value [lindex $values 0] { list $value }]
  }
  set result 0.0
  foreach {i weight_i} [list $row [expr {1 - $row_fraction}] [expr {$row + 1}] $row_fraction] {
    foreach {j weight_j} [list $column [expr {1 - $column_fraction}] [expr {$column + 1}] $column_fraction] {
      if {$weight_i == 0 || $weight_j == 0} continue
      set result [expr {$result + $weight_i * $weight_j * [lindex $values $i $j]}]
    }
  }
  return $result
}

# An output pin's own capacitance stands for the wire inside the block, and a timer adds it to the load.
proc pin_capacitance {pin edge} {
  set attributes [dict get $::capacitances $pin]
  foreach key [list ${edge}_capacitance capacitance] {
    if {[dict exists $attributes $key]} {
      return [dict get $attributes $key]
    }
  }
  return 0.0
}

# model
if {[catch {read_model $view_file} model]} {
  fail "model $view_file can't be read: $model"
  finish
}
lassign $model templates directions capacitances arcs
puts $report "Liberty check at $corner: $view_file, tolerance $tolerance ps"

# Arcs of the same kind are taken as the top's timer takes them: the largest setup and hold, and the
# smallest and largest clock-to-output. The clock pins' own groups are not compared.
proc evaluate_model {} {
  global slews arcs templates load report
  set clock_pin_types {min_pulse_width minimum_period max_clock_tree_path min_clock_tree_path}
  set model_values {}
  foreach slew $slews {
    foreach arc $arcs {
      dict with arc {}
      switch $type {
        setup_rising - hold_rising {
          set check [lindex [split $type _] 0]
          set point [list related_pin_transition $slew constrained_pin_transition $slew]
          foreach table $tables {
            set edge [lindex [split [dict get $table kind] _] 0]
            set key [list $slew $pin $related $check $edge]
            set value [table_value $table $templates $point]
            if {![dict exists $model_values $key] || $value > [dict get $model_values $key]} {
              dict set model_values $key $value
            }
          }
        }
        rising_edge {
          foreach table $tables {
            set edge [lindex [split [dict get $table kind] _] 1]
            set point [list input_net_transition $slew total_output_net_capacitance [expr {$load + [pin_capacitance $pin $edge]}]]
            set value [table_value $table $templates $point]
            set key [list $slew $pin $related max $edge]
            if {![dict exists $model_values $key] || $value > [dict get $model_values $key]} {
              dict set model_values $key $value
            }
            set key [list $slew $pin $related min $edge]
            if {![dict exists $model_values $key] || $value < [dict get $model_values $key]} {
              dict set model_values $key $value
            }
          }
        }
        default {
          if {$slew == [lindex $slews 0]} {
            if {$type in $clock_pin_types} {
              puts $report "note: $pin $type [expr {$related eq "" ? "" : "against $related "}]is not compared"
            } else {
              fail "$pin has a $type arc against $related, which this check can't compare"
            }
          }
        }
      }
    }
  }
  return $model_values
}

if {[catch {evaluate_model} model_values]} {
  fail "model $view_file can't be read: $model_values"
  finish
}

# libraries of the corner, every threshold flavour
set lib_dir $platform/lib/NLDM
foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
  foreach flavour {LVT RVT SLVT} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${family}_${flavour}_${corner}_nldm_${date}.lib*]
  }
}

# The memory has a typical view only, so every corner reads it.
read_liberty $lib_dir/fakeregfile_128x64.lib

# The top's timer derates the model's clock-to-output arcs as it derates any cell, while the setup and
# hold arcs carry the block's derates already. The cell derates of the SDC are recorded as it is read,
# so the model's delays can be derated alike.
array set cell_derate {early 1.0 late 1.0}
rename set_timing_derate sdc_set_timing_derate
proc set_timing_derate {args} {
  set values {}
  foreach word $args {
    if {![string match -* $word]} {
      lappend values $word
    }
  }
  if {"-cell_delay" in $args && [llength $values] == 1} {
    foreach side {early late} {
      if {"-$side" in $args || ("-early" ni $args && "-late" ni $args)} {
        set ::cell_derate($side) [lindex $values 0]
      }
    }
  }
  uplevel 1 [list sdc_set_timing_derate {*}$args]
}

read_db $::env(VIEWS_DB)
set constraints [expr {[info exists ::env(CONSTRAINTS_DIR)] ? $::env(CONSTRAINTS_DIR) : "constraints"}]
read_sdc $constraints/views.sdc
puts $report "cell derates of the SDC: early $cell_derate(early), late $cell_derate(late)"
set_load $load [all_outputs]

if {$estimate} {
  source $platform/setRC.tcl
  estimate_parasitics -placement
} elseif {[file readable $spef]} {
  read_spef $spef
} else {
  fail "SPEF $spef can't be read"
  finish
}

# ports
set inputs {}
set outputs {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {![dict exists $directions $name]} {
    fail "port $name ($direction) is missing from the model"
  } elseif {[dict get $directions $name] ne $direction} {
    fail "port $name is $direction, but [dict get $directions $name] in the model"
  }
  dict unset directions $name
  switch $direction {
    input { lappend inputs $name }
    output { lappend outputs $name }
  }
}
foreach name [dict keys $directions] {
  fail "model pin $name is no port of the block"
}

# Each data input is launched by every clock at the clock pin. Paths between the clocks are cut for this
# measurement only, since the model gives each input arc the clock of the registers that capture it.
set clocks [lmap clock [all_clocks] { get_full_name $clock }]
set data_inputs {}
foreach name $inputs {
  if {$name ni $clocks} {
    lappend data_inputs $name
  }
}
set data_inputs [get_ports $data_inputs]
foreach clock $clocks {
  set_input_delay 0 -clock $clock -add_delay $data_inputs
  set period($clock) [get_property [get_clocks $clock] period]
  foreach other $clocks {
    if {$other ne $clock} {
      set_false_path -from [get_clocks $clock] -to [get_clocks $other]
    }
  }
}

# block: setup and hold from the required times at each input, clock-to-output from the arrival
# times at each output, both against the launching clock edge at its pin
set pattern {^\((\S+) (\^|v)\) r (\S+):(\S+) f (\S+):(\S+)$}
set block_values {}
foreach slew $slews {
  set_input_transition $slew [all_inputs]
  foreach port $data_inputs {
    set name [get_full_name $port]
    with_output_to_variable text { report_required $port }
    foreach line [split $text \n] {
      if {![regexp $pattern [string trim $line] -> clock edge rise_min rise_max fall_min fall_max]} continue
      if {$edge ne "^"} {
        fail "$name: required time against the falling edge of $clock, which the check can't compare"
        continue
      }
      foreach {data_edge required_min required_max} [list rise $rise_min $rise_max fall $fall_min $fall_max] {
        if {$required_min ne "---"} {
          dict set block_values [list $slew $name $clock hold $data_edge] $required_min
        }
        if {$required_max ne "---"} {
          dict set block_values [list $slew $name $clock setup $data_edge] [expr {$period($clock) - $required_max}]
        }
      }
    }
  }
  foreach name $outputs {
    with_output_to_variable text { report_arrival [get_ports $name] }
    foreach line [split $text \n] {
      if {![regexp $pattern [string trim $line] -> clock edge rise_min rise_max fall_min fall_max]} continue
      if {$edge ne "^"} {
        fail "$name: arrival from the falling edge of $clock, which the check can't compare"
        continue
      }
      foreach {data_edge arrival_min arrival_max} [list rise $rise_min $rise_max fall $fall_min $fall_max] {
        if {$arrival_min ne "---"} {
          dict set block_values [list $slew $name $clock min $data_edge] $arrival_min
        }
        if {$arrival_max ne "---"} {
          dict set block_values [list $slew $name $clock max $data_edge] $arrival_max
        }
      }
    }
  }
}

# comparison, arc by arc
set compared 0
set largest {0.0 none}
foreach key [lsort -unique [concat [dict keys $model_values] [dict keys $block_values]]] {
  lassign $key slew pin clock check edge
  set arc "$pin $check $edge against $clock at $slew ps slew"
  if {![dict exists $model_values $key]} {
    fail "$arc: the block has a path but the model no arc ([format %.2f [dict get $block_values $key]] ps)"
    continue
  }
  if {![dict exists $block_values $key]} {
    fail "$arc: the model has an arc ([format %.2f [dict get $model_values $key]] ps) but the block no path"
    continue
  }
  set model_value [dict get $model_values $key]
  if {$check eq "max"} {
    set model_value [expr {$model_value * $cell_derate(late)}]
  } elseif {$check eq "min"} {
    set model_value [expr {$model_value * $cell_derate(early)}]
  }
  set block_value [dict get $block_values $key]
  set difference [expr {$model_value - $block_value}]
  incr compared
  if {abs($difference) > abs([lindex $largest 0])} {
    set largest [list $difference $arc]
  }
  set line [format "%s: model %.2f block %.2f difference %.2f ps" $arc $model_value $block_value $difference]
  if {abs($difference) > $tolerance} {
    fail $line
  } else {
    puts $report "ok $line"
  }
}

puts $report [format "%d arcs compared, largest difference %.2f ps (%s)" $compared {*}$largest]
if {!$compared} {
  fail "no arc was compared"
}
finish
