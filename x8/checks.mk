# The project's own checks on the eight-lane derivative, in build/checks-x8

X8_CHECKS := $(CURDIR)/build/checks-x8
X8_CHECKS_FLOW ?= $(X8)/flow
X8_CHECKS_RESULTS = $(X8_CHECKS_FLOW)/results/asap7/merlin_nlu_x8/base

# The latest database is picked once, so that a stage that the flow finishes meanwhile can't split the checks
# between two databases.
X8_CHECKS_DB = $(firstword $(wildcard $(LAYOUT_STAGES:%=$(X8_CHECKS_RESULTS)/%.odb)) $(X8_CHECKS_RESULTS)/3_place.odb)

# The derivative stitches its spare flops into the chains of their clock, so the full-scan check allows
# no exception but the four flops of the two reset synchronizers.
X8_CHECKS_SETTINGS = CHECKS_TOP=merlin_nlu_x8 CHECKS_SCAN_CHAINS=32 CHECKS_FLOW=$(X8_CHECKS_FLOW) \
	CHECKS_RESULTS=$(X8_CHECKS_RESULTS) CHECKS_REPORTS=$(X8_CHECKS_FLOW)/reports/asap7/merlin_nlu_x8/base \
	CHECKS_BUILD=$(X8_CHECKS) LAYOUT_DB=$(X8_CHECKS_DB) \
	FULL_SCAN_OPTIONS="--spares-on-chains --reset-synchronizer-flops 4"

.PHONY: x8-checks

# Full scan, scan shift through all 32 chains, the clock report and the SLVT share on the latest layout, and
# the four-state runs on the RTL at 8 lanes and on the layout netlist. Every check runs even when another fails.
x8-checks: x8-sources
	@echo "x8-checks: layout database $(X8_CHECKS_DB)"
	status=0; \
	$(MAKE) -k full-scan sync-pairs scan-shift clock-report vt-share xprop $(X8_CHECKS_SETTINGS) XPROP_RTL="$(X8_RTL)" \
		XPROP_CELLS="$(addprefix $(CELL_MODELS)/,asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v)" || status=1; \
	$(MAKE) xprop $(X8_CHECKS_SETTINGS) XPROP_NETLIST=$(X8_CHECKS)/layout/merlin_nlu_x8.v || status=1; \
	exit $$status
