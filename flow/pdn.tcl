# Power grid
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set third [expr {[$die dx] / 3}]
set core [$block getCoreArea]

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The top owns M7 over the middle third of the width, so neither routing nor the grid may use it there.
odb::dbObstruction_create $block [$tech findLayer M7] [expr {[$die xMin] + $third}] [$die yMin] [expr {[$die xMin] + 2 * $third}] [$die yMax]

# standard cells
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# M6 carries the middle third's current sideways, so each net gets 0.288 um in every 4.32 um (6.7% of the layer).
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.5

# The M8/M9 mesh drops to M6 through M7 straps in the outer thirds only, and the middle third is fed
# sideways on M6. Each set of M7 straps ends at least 1 um short of the middle third.
set m7_pitch 10.8
set m7_count [expr {int((double($third - [$core xMin]) / $dbu - 2.0) / $m7_pitch)}]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch $m7_pitch -offset 1.0 -number_of_straps $m7_count
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch $m7_pitch \
  -offset [expr {double(2 * $third - [$core xMin]) / $dbu + 1.0}] -number_of_straps $m7_count

add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 and V8 cut pitches keep the via arrays within the deck's cut spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# memories: their M4 supply rails strapped on M5, which meets the core's M6
define_pdn_grid -name memories -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
