# The 1.1 GHz grade, functional mode (ps, fF)
set core_period 909
set fabric_period 2500

# Scan is off in functional mode.
set_case_analysis 0 [get_ports scan_en]
# The resets go through their synchronizers in functional mode.
set_case_analysis 0 [get_ports test_mode]

source constraints/x8_1100/common.sdc

# stream and AHB-Lite drivers
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports -filter "direction == input" {in_* out_* ahb_*}]
source constraints/interfaces.sdc
