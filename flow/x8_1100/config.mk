# Layout settings for merlin_nlu_x8_1100, the eight-lane block's 1.1 GHz grade, on ASAP7, read by OpenROAD-flow-scripts

export DESIGN_NAME = merlin_nlu_x8_1100
export PLATFORM = asap7

# synthesis
export SYNTH_NETLIST_FILES = $(NLU_NETLIST)
export SDC_FILE = constraints/x8_1100/implement.sdc
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# memories
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fakeregfile.*

# corners
# The memory has a typical view only, so both corners read it.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
# The outline gives the RTL with its 8-lane timing changes 52% utilization with the width twice the
# height, on the 4-lane outline's grid (width a multiple of 2.16 um, height a multiple of 1.08 um).
export DIE_AREA = 0 0 239.76 119.88
export CORE_AREA = 1.08 1.08 238.68 118.80
export PRE_FLOORPLAN_TCL = flow/floorplan.tcl
export FOOTPRINT_TCL = flow/pins.tcl
export POST_FLOORPLAN_TCL = flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = flow/macros.tcl
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16
export PDN_TCL = flow/pdn.tcl
export POST_PDN_TCL = flow/pdn_check.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# scan
export SCAN_MAX_CHAIN = 450
export SCAN_RESET_PORTS = rst_n hrst_n

# placement
export PLACE_DENSITY = 0.62
# The placer swells cells where it foresees routes above this share of the routing capacity. At the
# default of 1.0 global routing ended one track short on a few gcell edges of the scalar unit's multiplier.
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.9
export PRE_GLOBAL_PLACE_TCL = flow/x8_1100/place.tcl
export POST_GLOBAL_PLACE_TCL = flow/x8/global_place.tcl
export POST_DETAIL_PLACE_TCL = flow/place_repair.tcl

# clock tree
export PRE_CTS_TCL = flow/cts.tcl
export CTS_ARGS = -buf_list "BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L" \
	-root_buf BUFx24_ASAP7_75t_L -max_skew 50 -sink_clustering_enable -repair_clock_nets
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/cts_repair.tcl
export NLU_SDC = constraints/x8_1100/implement.sdc
export SCAN_LEAVES_TCL = flow/x8/scan_leaves.tcl
# Sign-off read hold at most 13.4 ps worse than the flow's repair after global routing, on the endpoints
# that the repair can decide (run 031).
export HOLD_SLACK_MARGIN = 14

# finish
export PRE_FINAL_REPORT_TCL = flow/final_report.tcl
