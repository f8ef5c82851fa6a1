# Hand-off views of the 1.1 GHz grade and their checks, with the grade's constraints

X8_1100_NAME := merlin_nlu_x8_1100
X8_1100_CONSTRAINTS := constraints/x8_1100
X8_1100_CORE_PERIOD := $(shell sed -n 's/^set core_period \([0-9.]*\).*/\1/p' $(X8_1100_CONSTRAINTS)/views.sdc)

# The views carry the block name of their database, so a test on another block's database sets X8_1100_VIEWS_NAME.
X8_1100_VIEWS_NAME ?= $(X8_1100_NAME)
X8_1100_VIEWS_RESULTS ?= $(X8_1100_RESULTS)
X8_1100_VIEWS_DB ?= $(X8_1100_VIEWS_RESULTS)/6_final.odb
X8_1100_VIEWS_GDS ?= $(X8_1100_VIEWS_RESULTS)/6_final.gds
X8_1100_VIEWS_SYNTH ?= $(X8_1100_NETLIST)
X8_1100_VIEWS_DIR ?= $(X8_1100)/views
X8_1100_VIEWS_LOGS = $(X8_1100_VIEWS_DIR)/logs
X8_1100_VIEW = $(X8_1100_VIEWS_DIR)/$(X8_1100_VIEWS_NAME)

X8_1100_VIEWS_RUN = VIEWS_NAME=$(X8_1100_VIEWS_NAME) VIEWS_DB=$(X8_1100_VIEWS_DB) VIEWS_DIR=$(X8_1100_VIEWS_DIR) \
	PLATFORM_DIR=$(PLATFORM_DIR) CONSTRAINTS_DIR=$(X8_1100_CONSTRAINTS) VIEWS_CORE_PERIOD=$(X8_1100_CORE_PERIOD) $(LAYOUT_SCRIPT)

X8_1100_VIEWS_MODELS = $(VIEWS_CORNERS:%=$(X8_1100_VIEW)_%.lib)
X8_1100_VIEWS_SPEF = $(VIEWS_CORNERS:%=$(X8_1100_VIEW)_%.spef)
X8_1100_VIEWS_BLOCK = $(X8_1100_VIEW).lef $(X8_1100_VIEW).v $(X8_1100_VIEW)_pins.tcl $(X8_1100_VIEW)_func.sdc $(X8_1100_VIEW)_shift.sdc
X8_1100_VIEWS_CHAINS = $(X8_1100_VIEW)_scan_chains.txt

.PHONY: x8-1100-views x8-1100-check-liberty $(VIEWS_CORNERS:%=x8-1100-check-liberty-%) x8-1100-check-views x8-1100-check-pins \
	x8-1100-check-pin-file x8-1100-check-scan-view x8-1100-read-views x8-1100-read-views-block x8-1100-read-views-top \
	x8-1100-spare-report x8-1100-netlist-benches

x8-1100-views: $(X8_1100_VIEWS_MODELS) $(X8_1100_VIEWS_SPEF) $(X8_1100_VIEWS_BLOCK) $(X8_1100_VIEWS_CHAINS) $(X8_1100_VIEW).gds

$(X8_1100_VIEWS_CHAINS): $(X8_1100_VIEWS_DB) scripts/scan_chains.tcl
	mkdir -p $(X8_1100_VIEWS_LOGS)
	CHAINS_DB=$(X8_1100_VIEWS_DB) CHAINS_FILE=$@.tmp $(LAYOUT_SCRIPT) scripts/scan_chains.tcl > $(X8_1100_VIEWS_LOGS)/scan_chains.log 2>&1 || \
		(tail -5 $(X8_1100_VIEWS_LOGS)/scan_chains.log; false)
	mv $@.tmp $@

# each corner's SPEF and model, in a session of its own
$(X8_1100_VIEW)_%.lib $(X8_1100_VIEW)_%.spef: $(X8_1100_VIEWS_DB) flow/views.tcl $(X8_1100_CONSTRAINTS)/views.sdc \
		constraints/interfaces.sdc
	mkdir -p $(X8_1100_VIEWS_LOGS)
	VIEWS_CORNER=$* $(X8_1100_VIEWS_RUN) flow/views.tcl > $(X8_1100_VIEWS_LOGS)/views_$*.log 2>&1 || \
		(tail -20 $(X8_1100_VIEWS_LOGS)/views_$*.log; false)

# LEF abstract, netlist, pin file and the SDC of each mode, on the SS parasitics
$(X8_1100_VIEWS_BLOCK) &: $(X8_1100_VIEW)_SS.spef flow/views.tcl $(X8_1100_CONSTRAINTS)/func.sdc \
		$(X8_1100_CONSTRAINTS)/shift.sdc $(X8_1100_CONSTRAINTS)/common.sdc constraints/interfaces.sdc
	mkdir -p $(X8_1100_VIEWS_LOGS)
	VIEWS_CORNER=SS VIEWS_BLOCK=1 $(X8_1100_VIEWS_RUN) flow/views.tcl > $(X8_1100_VIEWS_LOGS)/views_block.log 2>&1 || \
		(tail -20 $(X8_1100_VIEWS_LOGS)/views_block.log; false)

$(X8_1100_VIEW).gds: $(X8_1100_VIEWS_GDS)
	mkdir -p $(@D)
	cp $< $@

# Liberty models against the routed block at each corner, with the largest difference printed
x8-1100-check-liberty: $(VIEWS_CORNERS:%=x8-1100-check-liberty-%)

$(VIEWS_CORNERS:%=x8-1100-check-liberty-%): x8-1100-check-liberty-%: $(X8_1100_VIEW)_%.lib
	mkdir -p $(X8_1100_VIEWS_LOGS)
	VIEWS_CORNER=$* CHECK_LIBERTY=$< CHECK_REPORT=$(X8_1100_VIEWS_LOGS)/check_liberty_$*.txt $(X8_1100_VIEWS_RUN) \
		scripts/check_liberty.tcl > $(X8_1100_VIEWS_LOGS)/check_liberty_$*.log 2>&1 || \
		(grep -s "^FAIL" $(X8_1100_VIEWS_LOGS)/check_liberty_$*.txt | head -20; tail -5 $(X8_1100_VIEWS_LOGS)/check_liberty_$*.log; false)
	grep "arcs compared" $(X8_1100_VIEWS_LOGS)/check_liberty_$*.txt
	grep "^LIBERTY CHECK PASS" $(X8_1100_VIEWS_LOGS)/check_liberty_$*.txt

x8-1100-check-views: x8-1100-check-pins x8-1100-check-pin-file x8-1100-check-scan-view x8-1100-read-views x8-1100-spare-report

# release 2.0's pin plan: eight lane bands with each output bit on its input bit's track, 32 scan pairs on
# the south edge, and no M7 shape of the GDS over the middle third
x8-1100-check-pins: $(X8_1100_VIEW).lef $(X8_1100_VIEW)_pins.tcl $(X8_1100_VIEW).gds
	mkdir -p $(X8_1100_VIEWS_LOGS)
	python3 scripts/check_pins.py --lef $(X8_1100_VIEW).lef --pins $(X8_1100_VIEW)_pins.tcl \
		--lanes 8 --band-rule track --scan-chains 32 --gds $(X8_1100_VIEW).gds \
		--report $(X8_1100_VIEWS_LOGS)/check_pins.txt > $(X8_1100_VIEWS_LOGS)/check_pins.log 2>&1 || \
		(grep -s "^FAIL" $(X8_1100_VIEWS_LOGS)/check_pins.txt; tail -5 $(X8_1100_VIEWS_LOGS)/check_pins.log; false)
	tail -1 $(X8_1100_VIEWS_LOGS)/check_pins.txt

# The grade drops into release 2.0's place in the top, so its pin file must be release 2.0's line for line once
# the design names are set aside. The reference is made here only when it is missing, never remade.
X8_1100_REFERENCE_PINS ?= $(X8_VIEWS_DIR)/$(X8_NAME)_pins.tcl

x8-1100-check-pin-file: $(X8_1100_VIEW)_pins.tcl | $(X8_1100_REFERENCE_PINS)
	mkdir -p $(X8_1100_VIEWS_LOGS)
	sed 's/\b$(X8_NAME)\b/DESIGN/g' $(X8_1100_REFERENCE_PINS) > $(X8_1100_VIEWS_LOGS)/pin_file_reference.tcl
	sed 's/\b$(X8_1100_VIEWS_NAME)\b/DESIGN/g' $< > $(X8_1100_VIEWS_LOGS)/pin_file_grade.tcl
	diff $(X8_1100_VIEWS_LOGS)/pin_file_reference.tcl $(X8_1100_VIEWS_LOGS)/pin_file_grade.tcl > $(X8_1100_VIEWS_LOGS)/pin_file.diff || \
		(head -20 $(X8_1100_VIEWS_LOGS)/pin_file.diff; \
		echo "pin file differs from $(X8_1100_REFERENCE_PINS) in $$(grep -c '^[<>]' $(X8_1100_VIEWS_LOGS)/pin_file.diff) lines"; false)
	test $$(grep -c "^place_pin " $<) -gt 0
	echo "pin file equal to $(X8_1100_REFERENCE_PINS): $$(grep -c "^place_pin " $<) pins"

# The chain description against the hand-off netlist. The spare flops are on the chains, so only the four
# reset synchronizer flops may stand off them.
x8-1100-check-scan-view: $(X8_1100_VIEW).v $(X8_1100_VIEWS_CHAINS)
	mkdir -p $(X8_1100_VIEWS_LOGS)
	python3 scripts/check_full_scan.py --netlist $(X8_1100_VIEW).v --chains $(X8_1100_VIEWS_CHAINS) \
		--spares-on-chains --reset-synchronizer-flops 4 --chain-count 32 --report $(X8_1100_VIEWS_LOGS)/full_scan.txt \
		> $(X8_1100_VIEWS_LOGS)/full_scan.log 2>&1 || (tail -20 $(X8_1100_VIEWS_LOGS)/full_scan.log; false)
	tail -1 $(X8_1100_VIEWS_LOGS)/full_scan.log

x8-1100-read-views: x8-1100-read-views-block x8-1100-read-views-top

# The memory's Liberty is read once for each corner, which is the only warning that may stand.
x8-1100-read-views-block x8-1100-read-views-top: x8-1100-read-views-%: $(X8_1100_VIEWS_BLOCK) $(X8_1100_VIEWS_MODELS)
	mkdir -p $(X8_1100_VIEWS_LOGS)
	READ_VIEWS_MODE=$* READ_VIEWS_REPORT=$(X8_1100_VIEWS_LOGS)/read_views_$*.txt \
		READ_VIEWS_TOP=$(X8_1100_VIEWS_LOGS)/$(X8_1100_VIEWS_NAME)_top.v $(X8_1100_VIEWS_RUN) scripts/read_views.tcl \
		> $(X8_1100_VIEWS_LOGS)/read_views_$*.log 2>&1 || \
		(grep -s "^FAIL" $(X8_1100_VIEWS_LOGS)/read_views_$*.txt; tail -5 $(X8_1100_VIEWS_LOGS)/read_views_$*.log; false)
	! grep -v "STA-1140.*/fakeregfile_128x64.lib:" $(X8_1100_VIEWS_LOGS)/read_views_$*.log | grep -E "^\[(ERROR|WARNING)|^Error"
	grep "^READ VIEWS PASS" $(X8_1100_VIEWS_LOGS)/read_views_$*.txt

x8-1100-spare-report:
	mkdir -p $(X8_1100_VIEWS_LOGS)
	SPARE_DB=$(X8_1100_VIEWS_DB) SPARE_REPORT=$(X8_1100_VIEW)_spares.txt SPARE_STITCHED=1 $(LAYOUT_SCRIPT) scripts/spare_report.tcl \
		> $(X8_1100_VIEWS_LOGS)/spare_report.log 2>&1 || \
		(grep -s "^SPARE REPORT" $(X8_1100_VIEW)_spares.txt; tail -5 $(X8_1100_VIEWS_LOGS)/spare_report.log; false)
	grep "^SPARE REPORT PASS" $(X8_1100_VIEW)_spares.txt

# Extra benches of the grade's sign-off configuration, every run of each, on its synthesized netlist and on
# the netlist of the views' database, at the grade's clock. The bench copies come from the grade's sources.
X8_1100_BENCH_PERIOD_NS := $(shell awk 'BEGIN { print $(X8_1100_CORE_PERIOD) / 1000 }')

x8-1100-netlist-benches: x8-1100-sources
	$(MAKE) netlist-benches CHECKS_TOP=$(X8_1100_VIEWS_NAME) CHECKS_BUILD=$(X8_1100_VIEWS_DIR)/checks \
		LAYOUT_DB=$(X8_1100_VIEWS_DB) SYNTH_NETLIST=$(X8_1100_VIEWS_SYNTH) EXTRA_BENCH_CONFIG=signoff/merlin_nlu_x8_1100.toml \
		RTL_FILES="$(X8_1100_RTL)" NETBENCH_PERIOD_NS=$(X8_1100_BENCH_PERIOD_NS)
