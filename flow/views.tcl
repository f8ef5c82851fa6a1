# Hand-off views of the routed block

# One corner a session, so that each model is timed and labelled with its own corner's libraries
# alone. VIEWS_BLOCK=1 writes the views that have no corner instead of the model.
set corner $::env(VIEWS_CORNER)
if {$corner ni {SS TT FF}} {
  error "VIEWS_CORNER is '$corner', not SS, TT or FF"
}
set out $::env(VIEWS_DIR)
set platform $::env(PLATFORM_DIR)
set block_views [expr {[info exists ::env(VIEWS_BLOCK)] && $::env(VIEWS_BLOCK) eq "1"}]
set estimate [expr {[info exists ::env(VIEWS_ESTIMATE)] && $::env(VIEWS_ESTIMATE) eq "1"}]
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
set spef $out/merlin_nlu_$corner.spef

if {$block_views} {
  # The mode constraints find their port references from the clock arrival with these parasitics.
  if {$routed} {
    read_spef $spef
  } else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
  }

  # LEF abstract
  # Every layer that the block uses is blocked over the whole die except M7 over the middle third,
  # which holds no shape of the block and belongs to the top. The block's own M7 routing blockage
  # marks that span, and it is left out of the abstract.
  set m7 [[ord::get_db_tech] findLayer M7]
  set middle {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m7} {
      lappend middle [$box xMin] [$box xMax]
      odb::dbObstruction_destroy $obstruction
    }
  }
  if {[llength $middle] != 2} {
    error "expected one M7 blockage over the middle third, found [expr {[llength $middle] / 2}]"
  }
  write_abstract_lef -bloat_occupied_layers $out/merlin_nlu.lef.tmp
  set handle [open $out/merlin_nlu.lef.tmp]
  set lef [read $handle]
  close $handle
  set die [$block getDieArea]
  set top [expr {double([$die yMax]) / $dbu}]
  lassign $middle west east
  set m7_rects [format "     RECT  %g 0 %g %g ;\n     RECT  %g 0 %g %g ;" \
    [expr {double([$die xMin]) / $dbu}] [expr {double($west) / $dbu}] $top \
    [expr {double($east) / $dbu}] [expr {double([$die xMax]) / $dbu}] $top]
  if {[regsub {(\n    LAYER M7 ;\n)     RECT [^\n]*;} $lef "\\1$m7_rects" lef] != 1} {
    error "the abstract has no single M7 obstruction to open"
  }
  set handle [open $out/merlin_nlu.lef w]
  puts -nonewline $handle $lef
  close $handle
  file delete $out/merlin_nlu.lef.tmp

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
  write_verilog -remove_cells $physical $out/merlin_nlu.v

  # pin placement, for the top's floorplan
  write_pin_placement $out/merlin_nlu_pins.tcl

  # SDC of each mode, with the port budgets taken from this layout's mean clock arrival
  set ::clock_tree_built 1
  foreach mode {func shift} {
    read_sdc -mode $mode constraints/$mode.sdc
    set_mode $mode
    set_propagated_clock [all_clocks]
    write_sdc -mode $mode $out/merlin_nlu_$mode.sdc
  }
} else {
  read_sdc constraints/views.sdc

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

  write_timing_model -library_name merlin_nlu_$corner -cell_name merlin_nlu $out/merlin_nlu_$corner.lib
}
