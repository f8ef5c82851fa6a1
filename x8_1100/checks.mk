# The project's own checks on the 1.1 GHz grade, in build/checks-x8_1100

X8_1100_CHECKS ?= $(CURDIR)/build/checks-x8_1100
X8_1100_CHECKS_TOP ?= merlin_nlu_x8_1100
X8_1100_CHECKS_FLOW ?= $(X8_1100_BUILD)
X8_1100_CHECKS_RESULTS ?= $(X8_1100_CHECKS_FLOW)/results/asap7/$(X8_1100_CHECKS_TOP)/base

# The latest database is picked once, so that a stage that the flow finishes meanwhile can't split the checks
# between two databases.
X8_1100_CHECKS_DB := $(firstword $(wildcard $(LAYOUT_STAGES:%=$(X8_1100_CHECKS_RESULTS)/%.odb)) $(X8_1100_CHECKS_RESULTS)/3_place.odb)

# Spare flops are on the chains of their clock, so the full-scan check allows no exception but the four flops
# of the two reset synchronizers, and the pin file fixes the chains at 32.
X8_1100_CHECKS_SETTINGS = CHECKS_TOP=$(X8_1100_CHECKS_TOP) CHECKS_SCAN_CHAINS=32 CHECKS_FLOW=$(X8_1100_CHECKS_FLOW) \
	CHECKS_RESULTS=$(X8_1100_CHECKS_RESULTS) CHECKS_REPORTS=$(X8_1100_CHECKS_FLOW)/reports/asap7/$(X8_1100_CHECKS_TOP)/base \
	CHECKS_BUILD=$(X8_1100_CHECKS) LAYOUT_DB=$(X8_1100_CHECKS_DB) CONSTRAINTS_DIR=constraints/x8_1100 \
	FULL_SCAN_OPTIONS="--spares-on-chains --reset-synchronizer-flops 4 --chain-count 32"

# the grade's RTL with the kit cells of its reset bypass
X8_1100_XPROP_RTL = XPROP_RTL="$(X8_1100_RTL)" XPROP_CELLS="$(addprefix $(CELL_MODELS)/,asap7sc7p5t_SEQ_RVT_TT_220101.v \
	asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v)"

.PHONY: x8-1100-checks

# Full scan, scan shift through all 32 chains, the clock report and the SLVT share on the latest layout, and
# the four-state runs on the grade's RTL and on the layout netlist. Every check runs even when another fails.
x8-1100-checks: x8-1100-sources
	@echo "x8-1100-checks: layout database $(X8_1100_CHECKS_DB)"
	status=0; \
	$(MAKE) -k full-scan sync-pairs scan-shift clock-report vt-share $(X8_1100_CHECKS_SETTINGS) || status=1; \
	$(MAKE) xprop $(X8_1100_CHECKS_SETTINGS) CHECKS_TOP=merlin_nlu_x8_1100 $(X8_1100_XPROP_RTL) || status=1; \
	$(MAKE) xprop $(X8_1100_CHECKS_SETTINGS) XPROP_NETLIST=$(X8_1100_CHECKS)/layout/$(X8_1100_CHECKS_TOP).v || status=1; \
	exit $$status
