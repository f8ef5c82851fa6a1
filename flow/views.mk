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

views: $(VIEWS_MODELS) $(VIEWS_BLOCK) $(VIEWS_DIR)/merlin_nlu_scan_chains.txt $(if $(VIEWS_ESTIMATE),,$(VIEWS_DIR)/merlin_nlu.gds)

# the scan chains in shift order with each flop's inversions, for the top's pattern generation
$(VIEWS_DIR)/merlin_nlu_scan_chains.txt: $(VIEWS_DB) scripts/scan_chains.tcl
	mkdir -p $(VIEWS_LOGS)
	CHAINS_DB=$(VIEWS_DB) CHAINS_FILE=$@.tmp $(LAYOUT_SCRIPT) scripts/scan_chains.tcl > $(VIEWS_LOGS)/scan_chains.log 2>&1 || \
		(tail -5 $(VIEWS_LOGS)/scan_chains.log; false)
	mv $@.tmp $@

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

# Checks of the views: the pin plan on the abstract and the pin file, the views read back and linked in a
# fresh session, alone and as a macro in a top, and the spare cell report
.PHONY: check-views check-pins check-scan-view read-views read-views-block read-views-top spare-report

check-views: check-pins check-scan-view read-views spare-report

check-pins: $(VIEWS_DIR)/merlin_nlu.lef $(VIEWS_DIR)/merlin_nlu_pins.tcl
	mkdir -p $(VIEWS_LOGS)
	python3 scripts/check_pins.py --lef $(VIEWS_DIR)/merlin_nlu.lef --pins $(VIEWS_DIR)/merlin_nlu_pins.tcl \
		--report $(VIEWS_LOGS)/check_pins.txt > $(VIEWS_LOGS)/check_pins.log 2>&1 || \
		(grep -s "^FAIL" $(VIEWS_LOGS)/check_pins.txt; tail -5 $(VIEWS_LOGS)/check_pins.log; false)

# The chain description against the hand-off netlist: the same chains flop by flop, and every flop on one
# but the unused spares and the reset synchronizers. FULL_SCAN_MISS names known misses, as for the layout.
FULL_SCAN_MISS ?=

check-scan-view: $(VIEWS_DIR)/merlin_nlu.v $(VIEWS_DIR)/merlin_nlu_scan_chains.txt
	mkdir -p $(VIEWS_LOGS)
	python3 scripts/check_full_scan.py --netlist $(VIEWS_DIR)/merlin_nlu.v --chains $(VIEWS_DIR)/merlin_nlu_scan_chains.txt \
		--report $(VIEWS_LOGS)/full_scan.txt > $(VIEWS_LOGS)/full_scan.log 2>&1; \
		status=$$?; tail -1 $(VIEWS_LOGS)/full_scan.log; \
		missed=$$(sed -n 's/^FAIL \([^ ]*\) .* is on no chain$$/\1/p' $(VIEWS_LOGS)/full_scan.txt | sort | tr '\n' ' '); \
		expected=$$(echo $(FULL_SCAN_MISS) | tr ' ' '\n' | sort | tr '\n' ' ' | sed 's/^ *$$//'); \
		faults=$$(grep -c "^FAIL" $(VIEWS_LOGS)/full_scan.txt); \
		if [ -z "$(strip $(FULL_SCAN_MISS))" ]; then exit $$status; fi; \
		test $$status -ne 0 && test "$$missed" = "$$expected" && test $$faults -eq $(words $(FULL_SCAN_MISS)) && \
		echo "full scan of the views: the known misses, and only those: $(FULL_SCAN_MISS)"

read-views: read-views-block read-views-top

# The memory's Liberty is read once for each corner, which is the only warning that may stand.
read-views-block read-views-top: read-views-%: $(VIEWS_BLOCK) $(VIEWS_MODELS)
	mkdir -p $(VIEWS_LOGS)
	READ_VIEWS_MODE=$* READ_VIEWS_REPORT=$(VIEWS_LOGS)/read_views_$*.txt READ_VIEWS_TOP=$(VIEWS_LOGS)/merlin_nlu_top.v \
		$(VIEWS_RUN) scripts/read_views.tcl > $(VIEWS_LOGS)/read_views_$*.log 2>&1 || \
		(grep -s "^FAIL" $(VIEWS_LOGS)/read_views_$*.txt; tail -5 $(VIEWS_LOGS)/read_views_$*.log; false)
	! grep -v "STA-1140.*/fakeregfile_128x64.lib:" $(VIEWS_LOGS)/read_views_$*.log | grep -E "^\[(ERROR|WARNING)|^Error"
	grep "^READ VIEWS PASS" $(VIEWS_LOGS)/read_views_$*.txt

# spare cells of the routed database, or of the one named by SPARE_DB
SPARE_DB ?= $(VIEWS_DB)

spare-report:
	mkdir -p $(VIEWS_LOGS)
	SPARE_DB=$(SPARE_DB) SPARE_REPORT=$(VIEWS_DIR)/merlin_nlu_spares.txt $(LAYOUT_SCRIPT) scripts/spare_report.tcl \
		> $(VIEWS_LOGS)/spare_report.log 2>&1 || \
		(grep -s "^SPARE REPORT" $(VIEWS_DIR)/merlin_nlu_spares.txt; tail -5 $(VIEWS_LOGS)/spare_report.log; false)
	grep "^SPARE REPORT PASS" $(VIEWS_DIR)/merlin_nlu_spares.txt
