# The 1.1 GHz grade, scan shift mode, both clocks at 100 MHz (ps, fF)
set core_period 10000
set fabric_period 10000

# The chains shift while scan_en is held high.
set_case_analysis 1 [get_ports scan_en]

source constraints/x8_1100/common.sdc
source constraints/interfaces.sdc

# test_mode is static through a test and steers only the reset bypass muxes, so its delay is bounded.
set_max_delay 909 -ignore_clock_latency -from [get_ports test_mode]
# A static input needs no hold check.
set_false_path -hold -from [get_ports test_mode]
