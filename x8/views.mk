# Hand-off views of the eight-lane derivative and their checks, with the 4-lane block's scripts

X8_NAME := merlin_nlu_x8
X8_VIEWS_RESULTS ?= $(X8_RESULTS)
X8_VIEWS_DB ?= $(X8_VIEWS_RESULTS)/6_final.odb
X8_VIEWS_GDS ?= $(X8_VIEWS_RESULTS)/6_final.gds
X8_VIEWS_SYNTH ?= $(X8_NETLIST)
X8_VIEWS_DIR ?= $(X8)/views
X8_VIEWS_LOGS = $(X8_VIEWS_DIR)/logs

X8_VIEWS_RUN = VIEWS_NAME=$(X8_NAME) VIEWS_DB=$(X8_VIEWS_DB) VIEWS_DIR=$(X8_VIEWS_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	$(LAYOUT_SCRIPT)

X8_VIEWS_MODELS = $(VIEWS_CORNERS:%=$(X8_VIEWS_DIR)/$(X8_NAME)_%.lib)
X8_VIEWS_SPEF = $(VIEWS_CORNERS:%=$(X8_VIEWS_DIR)/$(X8_NAME)_%.spef)
X8_VIEWS_BLOCK = $(X8_VIEWS_DIR)/$(X8_NAME).lef $(X8_VIEWS_DIR)/$(X8_NAME).v $(X8_VIEWS_DIR)/$(X8_NAME)_pins.tcl \
	$(X8_VIEWS_DIR)/$(X8_NAME)_func.sdc $(X8_VIEWS_DIR)/$(X8_NAME)_shift.sdc
X8_VIEWS_CHAINS = $(X8_VIEWS_DIR)/$(X8_NAME)_scan_chains.txt

.PHONY: x8-views x8-check-liberty $(VIEWS_CORNERS:%=x8-check-liberty-%) x8-check-views x8-check-pins x8-check-scan-view \
	x8-read-views x8-read-views-block x8-read-views-top x8-spare-report x8-netlist-benches

x8-views: $(X8_VIEWS_MODELS) $(X8_VIEWS_SPEF) $(X8_VIEWS_BLOCK) $(X8_VIEWS_CHAINS) $(X8_VIEWS_DIR)/$(X8_NAME).gds

$(X8_VIEWS_CHAINS): $(X8_VIEWS_DB) scripts/scan_chains.tcl
	mkdir -p $(X8_VIEWS_LOGS)
	CHAINS_DB=$(X8_VIEWS_DB) CHAINS_FILE=$@.tmp $(LAYOUT_SCRIPT) scripts/scan_chains.tcl > $(X8_VIEWS_LOGS)/scan_chains.log 2>&1 || \
		(tail -5 $(X8_VIEWS_LOGS)/scan_chains.log; false)
	mv $@.tmp $@

# each corner's SPEF and model, in a session of its own
$(X8_VIEWS_DIR)/$(X8_NAME)_%.lib $(X8_VIEWS_DIR)/$(X8_NAME)_%.spef: $(X8_VIEWS_DB) flow/views.tcl constraints/views.sdc \
		constraints/interfaces.sdc
	mkdir -p $(X8_VIEWS_LOGS)
	VIEWS_CORNER=$* $(X8_VIEWS_RUN) flow/views.tcl > $(X8_VIEWS_LOGS)/views_$*.log 2>&1 || (tail -20 $(X8_VIEWS_LOGS)/views_$*.log; false)

# LEF abstract, netlist, pin file and the SDC of each mode, on the SS parasitics
$(X8_VIEWS_BLOCK) &: $(X8_VIEWS_DIR)/$(X8_NAME)_SS.spef flow/views.tcl constraints/func.sdc constraints/shift.sdc \
		constraints/common.sdc constraints/interfaces.sdc
	mkdir -p $(X8_VIEWS_LOGS)
	VIEWS_CORNER=SS VIEWS_BLOCK=1 $(X8_VIEWS_RUN) flow/views.tcl > $(X8_VIEWS_LOGS)/views_block.log 2>&1 || \
		(tail -20 $(X8_VIEWS_LOGS)/views_block.log; false)

$(X8_VIEWS_DIR)/$(X8_NAME).gds: $(X8_VIEWS_GDS)
	mkdir -p $(@D)
	cp $< $@

# Liberty models against the routed block at each corner, with the largest difference printed
x8-check-liberty: $(VIEWS_CORNERS:%=x8-check-liberty-%)

$(VIEWS_CORNERS:%=x8-check-liberty-%): x8-check-liberty-%: $(X8_VIEWS_DIR)/$(X8_NAME)_%.lib
	mkdir -p $(X8_VIEWS_LOGS)
	VIEWS_CORNER=$* CHECK_LIBERTY=$< CHECK_REPORT=$(X8_VIEWS_LOGS)/check_liberty_$*.txt $(X8_VIEWS_RUN) scripts/check_liberty.tcl \
		> $(X8_VIEWS_LOGS)/check_liberty_$*.log 2>&1 || \
		(grep -s "^FAIL" $(X8_VIEWS_LOGS)/check_liberty_$*.txt | head -20; tail -5 $(X8_VIEWS_LOGS)/check_liberty_$*.log; false)
	grep "arcs compared" $(X8_VIEWS_LOGS)/check_liberty_$*.txt
	grep "^LIBERTY CHECK PASS" $(X8_VIEWS_LOGS)/check_liberty_$*.txt

x8-check-views: x8-check-pins x8-check-scan-view x8-read-views x8-spare-report

# The pin plan is the 4-lane block's: eight lane bands with each output bit on its input bit's track, and
# here 32 scan pairs on the south edge. The GDS must hold no M7 shape over the middle third.
x8-check-pins: $(X8_VIEWS_DIR)/$(X8_NAME).lef $(X8_VIEWS_DIR)/$(X8_NAME)_pins.tcl $(X8_VIEWS_DIR)/$(X8_NAME).gds
	mkdir -p $(X8_VIEWS_LOGS)
	python3 scripts/check_pins.py --lef $(X8_VIEWS_DIR)/$(X8_NAME).lef --pins $(X8_VIEWS_DIR)/$(X8_NAME)_pins.tcl \
		--lanes 8 --band-rule track --scan-chains 32 --gds $(X8_VIEWS_DIR)/$(X8_NAME).gds \
		--report $(X8_VIEWS_LOGS)/check_pins.txt > $(X8_VIEWS_LOGS)/check_pins.log 2>&1 || \
		(grep -s "^FAIL" $(X8_VIEWS_LOGS)/check_pins.txt; tail -5 $(X8_VIEWS_LOGS)/check_pins.log; false)
	tail -1 $(X8_VIEWS_LOGS)/check_pins.txt

# The chain description against the hand-off netlist. The spare flops are on the chains, so only the four
# reset synchronizer flops may stand off them.
x8-check-scan-view: $(X8_VIEWS_DIR)/$(X8_NAME).v $(X8_VIEWS_CHAINS)
	mkdir -p $(X8_VIEWS_LOGS)
	python3 scripts/check_full_scan.py --netlist $(X8_VIEWS_DIR)/$(X8_NAME).v --chains $(X8_VIEWS_CHAINS) \
		--spares-on-chains --reset-synchronizer-flops 4 --chain-count 32 --report $(X8_VIEWS_LOGS)/full_scan.txt \
		> $(X8_VIEWS_LOGS)/full_scan.log 2>&1 || (tail -20 $(X8_VIEWS_LOGS)/full_scan.log; false)
	tail -1 $(X8_VIEWS_LOGS)/full_scan.log

x8-read-views: x8-read-views-block x8-read-views-top

# The memory's Liberty is read once for each corner, which is the only warning that may stand.
x8-read-views-block x8-read-views-top: x8-read-views-%: $(X8_VIEWS_BLOCK) $(X8_VIEWS_MODELS)
	mkdir -p $(X8_VIEWS_LOGS)
	READ_VIEWS_MODE=$* READ_VIEWS_REPORT=$(X8_VIEWS_LOGS)/read_views_$*.txt READ_VIEWS_TOP=$(X8_VIEWS_LOGS)/$(X8_NAME)_top.v \
		$(X8_VIEWS_RUN) scripts/read_views.tcl > $(X8_VIEWS_LOGS)/read_views_$*.log 2>&1 || \
		(grep -s "^FAIL" $(X8_VIEWS_LOGS)/read_views_$*.txt; tail -5 $(X8_VIEWS_LOGS)/read_views_$*.log; false)
	! grep -v "STA-1140.*/fakeregfile_128x64.lib:" $(X8_VIEWS_LOGS)/read_views_$*.log | grep -E "^\[(ERROR|WARNING)|^Error"
	grep "^READ VIEWS PASS" $(X8_VIEWS_LOGS)/read_views_$*.txt

x8-spare-report:
	mkdir -p $(X8_VIEWS_LOGS)
	SPARE_DB=$(X8_VIEWS_DB) SPARE_REPORT=$(X8_VIEWS_DIR)/$(X8_NAME)_spares.txt SPARE_STITCHED=1 $(LAYOUT_SCRIPT) scripts/spare_report.tcl \
		> $(X8_VIEWS_LOGS)/spare_report.log 2>&1 || \
		(grep -s "^SPARE REPORT" $(X8_VIEWS_DIR)/$(X8_NAME)_spares.txt; tail -5 $(X8_VIEWS_LOGS)/spare_report.log; false)
	grep "^SPARE REPORT PASS" $(X8_VIEWS_DIR)/$(X8_NAME)_spares.txt

# Extra benches of the derivative's sign-off configuration, every run of each, on its synthesized netlist and
# on the netlist of the views' database. The bench copies come from the derivative's sources.
x8-netlist-benches: x8-sources
	$(MAKE) netlist-benches CHECKS_TOP=$(X8_NAME) CHECKS_BUILD=$(X8_VIEWS_DIR)/checks LAYOUT_DB=$(X8_VIEWS_DB) \
		SYNTH_NETLIST=$(X8_VIEWS_SYNTH) EXTRA_BENCH_CONFIG=signoff/merlin_nlu_x8.toml RTL_FILES="$(X8_RTL)"
