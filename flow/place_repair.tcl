# Setup repair after detailed placement

# The stage reads no list of barred cells of its own.
set_dont_use $::env(DONT_USE_CELLS)

estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement

estimate_parasitics -placement
report_tns
report_wns
