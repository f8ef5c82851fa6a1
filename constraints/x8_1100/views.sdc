# The 1.1 GHz grade: constraints for the timing models of the hand-off views, functional mode (ps, fF)
#
# The models are written from this file rather than from func.sdc. A model writer can count a port's
# driving cell into every arc, so no port has one.
# Clock uncertainty is left to the top. The setup and hold arcs take the block's derates below, while
# the clock-to-output arcs are written without derates and take the top's own cell derate.
set core_period 909
set fabric_period 2500

# clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name hclk -period $fabric_period [get_ports hclk]
set_propagated_clock [all_clocks]

# Scan is off and the resets go through their synchronizers.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories have only a typical view, so they take twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

set_load 10 [all_outputs]

# A model's arcs count from its clock pins, so the budgets do too.
set core_reference [list -clock clk]
set fabric_reference [list -clock hclk]
source constraints/interfaces.sdc
