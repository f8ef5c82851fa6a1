# Hand-off views of the routed block and the check of its Liberty models, after tools/tools.mk

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
VIEWS_RESULTS ?= $(CURDIR)/build/flow/results/asap7/merlin_nlu/base
VIEWS_DB ?= $(VIEWS_RESULTS)/6_final.odb
VIEWS_GDS ?= $(VIEWS_RESULTS)/6_final.gds
VIEWS_DIR ?= $(CURDIR)/build/views
VIEWS_CORNERS := SS TT FF

# VIEWS_ESTIMATE=1 with an unrouted VIEWS_DB gives early views from placement estimates, without SPEF.
VIEWS_ESTIMATE ?=

VIEWS_RUN = VIEWS_DB=$(VIEWS_DB) VIEWS_DIR=$(VIEWS_DIR) PLATFORM_DIR=$(PLATFORM_DIR) VIEWS_ESTIMATE=$(VIEWS_ESTIMATE) \
	$(LAYOUT_SCRIPT)
VIEWS_LOGS := $(VIEWS_DIR)/logs

VIEWS_MODELS := $(VIEWS_CORNERS:%=$(VIEWS_DIR)/merlin_nlu_%.lib)
VIEWS_BLOCK := $(VIEWS_DIR)/merlin_nlu.lef $(VIEWS_DIR)/merlin_nlu.v $(VIEWS_DIR)/merlin_nlu_pins.tcl $(VIEWS_DIR)/merlin_nlu_func.sdc \
	$(VIEWS_DIR)/merlin_nlu_shift.sdc

.PHONY: views check-liberty $(VIEWS_CORNERS:%=check-liberty-%)

views: $(VIEWS_MODELS) $(VIEWS_BLOCK) $(if $(VIEWS_ESTIMATE),,$(VIEWS_DIR)/merlin_nlu.gds)

# each corner's SPEF and model, in a session of its own
$(VIEWS_DIR)/merlin_nlu_%.lib $(if $(VIEWS_ESTIMATE),,$(VIEWS_DIR)/merlin_nlu_%.spef): $(VIEWS_DB) flow/views.tcl constraints/views.sdc \
		constraints/interfaces.sdc
	mkdir -p $(VIEWS_LOGS)
	VIEWS_CORNER=$* $(VIEWS_RUN) flow/views.tcl > $(VIEWS_LOGS)/views_$*.log 2>&1 || (tail -20 $(VIEWS_LOGS)/views_$*.log; false)

# LEF abstract, netlist and the SDC of each mode, on the SS parasitics
$(VIEWS_BLOCK) &: $(VIEWS_DIR)/merlin_nlu_SS.$(if $(VIEWS_ESTIMATE),lib,spef) flow/views.tcl constraints/func.sdc \
		constraints/shift.sdc constraints/common.sdc constraints/interfaces.sdc
	mkdir -p $(VIEWS_LOGS)
	VIEWS_CORNER=SS VIEWS_BLOCK=1 $(VIEWS_RUN) flow/views.tcl > $(VIEWS_LOGS)/views_block.log 2>&1 || \
		(tail -20 $(VIEWS_LOGS)/views_block.log; false)

$(VIEWS_DIR)/merlin_nlu.gds: $(VIEWS_GDS)
	mkdir -p $(@D)
	cp $< $@

# Liberty models against the block's own timing at each corner. CHECK_LIBERTY_DIR names other models to check.
CHECK_LIBERTY_DIR ?= $(VIEWS_DIR)

check-liberty: $(VIEWS_CORNERS:%=check-liberty-%)

$(VIEWS_CORNERS:%=check-liberty-%): check-liberty-%: $(CHECK_LIBERTY_DIR)/merlin_nlu_%.lib
	mkdir -p $(VIEWS_LOGS)
	VIEWS_CORNER=$* CHECK_LIBERTY=$< CHECK_REPORT=$(VIEWS_LOGS)/check_liberty_$*.txt $(VIEWS_RUN) scripts/check_liberty.tcl \
		> $(VIEWS_LOGS)/check_liberty_$*.log 2>&1 || \
		(grep -s "^FAIL" $(VIEWS_LOGS)/check_liberty_$*.txt | head -20; tail -5 $(VIEWS_LOGS)/check_liberty_$*.log; false)
	grep "^LIBERTY CHECK PASS" $(VIEWS_LOGS)/check_liberty_$*.txt
