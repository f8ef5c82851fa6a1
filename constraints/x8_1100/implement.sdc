# The 1.1 GHz grade, layout constraints: functional clocks and budgets with the test inputs free (ps, fF)
set core_period 909
set fabric_period 2500

source constraints/x8_1100/common.sdc

# stream and AHB-Lite drivers
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports -filter "direction == input" {in_* out_* ahb_*}]
source constraints/interfaces.sdc

# scan_en and test_mode are bounded here rather than tied, so that repair buffers them and fixes hold on the shift paths.
set_max_delay 909 -ignore_clock_latency -from [get_ports {scan_en test_mode}]
# Static inputs need no hold check.
set_false_path -hold -from [get_ports {scan_en test_mode}]
