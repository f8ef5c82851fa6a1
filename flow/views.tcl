# Hand-off views of the routed block

# One corner a session, so that each model is timed and labelled with its own corner's libraries
# alone. VIEWS_BLOCK=1 writes the views that have no corner instead of the model. VIEWS_NAME names
# the views and the model's cell, and it must be the database's block name. CONSTRAINTS_DIR names
# another folder of mode and view constraints than constraints/.
set corner $::env(VIEWS_CORNER)
if {$corner ni {SS TT FF}} {
  error "VIEWS_CORNER is '$corner', not SS, TT or FF"
}
set out $::env(VIEWS_DIR)
set design [expr {[info exists ::env(VIEWS_NAME)] ? $::env(VIEWS_NAME) : "merlin_nlu"}]
set platform $::env(PLATFORM_DIR)
set block_views [expr {[info exists ::env(VIEWS_BLOCK)] && $::env(VIEWS_BLOCK) eq "1"}]
set estimate [expr {[info exists ::env(VIEWS_ESTIMATE)] && $::env(VIEWS_ESTIMATE) eq "1"}]
set constraints [expr {[info exists ::env(CONSTRAINTS_DIR)] ? $::env(CONSTRAINTS_DIR) : "constraints"}]
file mkdir $out

# libraries of the corner, every threshold flavour
set lib_dir $platform/lib/NLDM
foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
  foreach flavour {LVT RVT SLVT} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${family}_${flavour}_${corner}_nldm_${date}.lib*]
  }
}

# The memory has a typical view only, so every corner reads it.
read_liberty $lib_dir/fakeregfile_128x64.lib

read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
if {[$block getName] ne $design} {
  error "$::env(VIEWS_DB) holds the block [$block getName], not $design"
}
set dbu [$block getDbUnitsPerMicron]

set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}

# Views of a database before routing are early views. They take placement estimates and have no SPEF.
if {!$routed && !$estimate} {
  error "$::env(VIEWS_DB) has no routed net; set VIEWS_ESTIMATE=1 for early views from placement estimates"
}
set spef $out/${design}_$corner.spef

if {$block_views} {
  # The mode constraints find their port references from the clock arrival with these parasitics.
  if {$routed} {
    read_spef $spef
  } else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
  }

  # pin placement, for the top's floorplan
  # It is written before the M8 supply pins below join the session's database, since those are for
  # the abstract alone.
  write_pin_placement $out/${design}_pins.tcl

  # LEF abstract
  # Every layer that the block uses is blocked over the whole die, with two exceptions. M7 over the
  # middle third holds no shape of the block and belongs to the top. The block's own M7 routing
  # blockage marks that span, and it is left out of the abstract. On M8 and M9 the supply straps are
  # pins, and only the space between them is blocked, so that the top's grid can land on either layer.
  set tech [ord::get_db_tech]
  set m7 [$tech findLayer M7]
  set middle {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m7} {
      lappend middle [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      odb::dbObstruction_destroy $obstruction
    }
  }
  if {[llength $middle] != 1} {
    error "expected one M7 blockage over the middle third, found [llength $middle]"
  }

  # M8 straps join the M9 pins of each supply
  set m8 [$tech findLayer M8]
  set supply_shapes {M8 {} M9 {}}
  foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    set bpin [lindex [$bterm getBPins] 0]
    foreach swire [[$block findNet $name] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [$wire getTechLayer] eq $m8} {
          odb::dbBox_create $bpin $m8 [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
        }
      }
    }
    foreach box [$bpin getBoxes] {
      dict lappend supply_shapes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  dict for {layer shapes} $supply_shapes {
    if {![llength $shapes]} {
      error "the supplies have no pin shape on $layer"
    }
  }

  write_abstract_lef -bloat_occupied_layers $out/$design.lef.tmp
  set handle [open $out/$design.lef.tmp]
  set lef [read $handle]
  close $handle

  # rectangles of the die that none of the holes covers
  proc open_die {holes} {
    set die [[ord::get_db_block] getDieArea]
    set pieces [list [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
    foreach hole $holes {
      lassign $hole left bottom right top
      set kept {}
      foreach piece $pieces {
        lassign $piece x1 y1 x2 y2
        if {$left >= $x2 || $right <= $x1 || $bottom >= $y2 || $top <= $y1} {
          lappend kept $piece
          continue
        }
        if {$left > $x1} { lappend kept [list $x1 $y1 $left $y2] }
        if {$right < $x2} { lappend kept [list $right $y1 $x2 $y2] }
        set x1 [expr {max($x1, $left)}]
        set x2 [expr {min($x2, $right)}]
        if {$bottom > $y1} { lappend kept [list $x1 $y1 $x2 $bottom] }
        if {$top < $y2} { lappend kept [list $x1 $top $x2 $y2] }
      }
      set pieces $kept
    }
    return $pieces
  }

  # Each layer's single obstruction over the die is replaced by the open die's pieces.
  foreach {layer holes} [list M7 $middle M8 [dict get $supply_shapes M8] M9 [dict get $supply_shapes M9]] {
    set rects {}
    foreach piece [open_die $holes] {
      lappend rects [format "     RECT  %g %g %g %g ;" {*}[lmap value $piece { expr {double($value) / $dbu} }]]
    }
    set pattern "(\n    LAYER $layer ;\n)     RECT \[^\n\]*;"
    if {[regsub $pattern $lef "\\1[join $rects \n]" lef] != 1} {
      error "the abstract has no single $layer obstruction to open"
    }
  }
  set handle [open $out/$design.lef w]
  puts -nonewline $handle $lef
  close $handle
  file delete $out/$design.lef.tmp

  # netlist without fill, tap and decap cells
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set signal_pins 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signal_pins
        }
      }
      if {!$signal_pins} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $out/$design.v

  # SDC of each mode, with the port budgets taken from this layout's mean clock arrival
  set ::clock_tree_built 1
  foreach mode {func shift} {
    read_sdc -mode $mode $constraints/$mode.sdc
    set_mode $mode
    set_propagated_clock [all_clocks]
    write_sdc -mode $mode $out/${design}_$mode.sdc
  }
} else {
  read_sdc $constraints/views.sdc

  # parasitics
  # The platform has one set of extraction rules, so every corner's SPEF holds the same extraction.
  if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
  } else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
  }

  write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib
}
