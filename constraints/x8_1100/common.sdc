# The 1.1 GHz grade: clocks, bounds and test pins for every mode, at the periods that the mode file sets (ps, fF)

# core clock
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# fabric clock
create_clock -name hclk -period $fabric_period [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# crossings between clk and hclk
# Configuration, status and the load window cross through two-flop synchronizers, so clk to hclk is only bounded.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# The same holds from hclk to clk, gamma and beta writes included.
set_max_delay 909 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories have only a typical view, so they take twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk]
set fabric_reference [at_mean_arrival hclk]

# resets
# rst_n and hrst_n are asynchronous and reach only their synchronizers and the test_mode bypass, so their delay is bounded.
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_n hrst_n}]
# A reset edge is resolved by its synchronizer, so no hold check applies from the pins.
set_false_path -hold -from [get_ports {rst_n hrst_n}]

# scan chains
# A chain's clock is settled only at stitching, so each scan pin is timed against both clocks; the
# crossing bounds above then hold the other clock's paths, which is why the budget stays well under one core period.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core_reference -max 400 $scan_inputs
set_input_delay {*}$core_reference -min 0 $scan_inputs
set_input_delay {*}$fabric_reference -max 400 -add_delay $scan_inputs
set_input_delay {*}$fabric_reference -min 0 -add_delay $scan_inputs
set_output_delay {*}$core_reference -max 400 $scan_outputs
set_output_delay {*}$core_reference -min 0 $scan_outputs
set_output_delay {*}$fabric_reference -max 400 -add_delay $scan_outputs
set_output_delay {*}$fabric_reference -min 0 -add_delay $scan_outputs
