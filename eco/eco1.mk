# ECO 1 on release 1.2's routed database: the patched RTL and bench in a copy, the reference synthesis of
# that copy, the metal-only layout change, and the finish and GDS of its own flow variant

ECO1 := $(CURDIR)/build/eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCHES := eco/eco1_rtl.patch eco/eco1_tb.patch
ECO1_RTL = $(patsubst rtl/%,$(ECO1_SRC)/rtl/%,$(RTL_FILES))
ECO1_NETLIST := $(ECO1)/synth/merlin_nlu.v
ECO1_RESULTS := $(BUILD)/results/asap7/merlin_nlu/eco1
ECO1_LOGS := $(BUILD)/logs/asap7/merlin_nlu/eco1
ECO1_REPORTS := $(BUILD)/reports/asap7/merlin_nlu/eco1
ECO1_START := $(RESULTS)/6_final.odb

.PHONY: eco1 eco1-sources eco1-synth eco1-layout eco1-finish eco1-signoff eco1-checks eco1-views-compare eco1-picture

eco1: eco1-synth eco1-finish

# The locked sources are copied and patched. A hunk that does not apply exactly fails the build.
eco1-sources: $(ECO1)/sources.sum

$(ECO1)/sources.sum: FORCE
	mkdir -p $(ECO1)
	cat $(ECO1_PATCHES) $(RTL_FILES) tb/merlin_nlu_tb.sv | md5sum > $@.new
	if cmp -s $@.new $@ && test -d $(ECO1_SRC); then rm $@.new; else \
		rm -rf $(ECO1_SRC) $@ && mkdir -p $(ECO1_SRC) && cp -r rtl tb $(ECO1_SRC)/ && \
		for patch in $(ECO1_PATCHES); do patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO1_SRC) -i $(CURDIR)/$$patch || exit 1; done && \
		mv $@.new $@; fi

# reference netlist of the patched RTL, with the same script and settings as the release's synthesis
eco1-synth: $(ECO1_NETLIST)

$(ECO1_NETLIST): $(ECO1)/sources.sum $(LAYOUT_SDC) $(SYNTH_SCRIPT)
	rm -rf $(ECO1)/synth
	mkdir -p $(ECO1)/synth
	$(SYNTH_CMD) $(ECO1)/synth $(ECO1_RTL) > $(ECO1)/synth/synth.log 2>&1 || (tail -30 $(ECO1)/synth/synth.log; false)

# The layout change runs again when its script or the content of the release's routed database changes.
eco1-layout: $(ECO1_RESULTS)/6_1_fill.odb

$(ECO1)/layout.sum: FORCE
	mkdir -p $(ECO1)
	test -f $(ECO1_START)
	cat flow/eco1.tcl $(ECO1_START) | md5sum > $@.new
	if cmp -s $@.new $@; then rm $@.new; else rm -rf $(ECO1_RESULTS) $(ECO1_LOGS) $(ECO1_REPORTS); mv $@.new $@; fi

$(ECO1_RESULTS)/6_1_fill.odb: $(ECO1)/layout.sum
	mkdir -p $(ECO1_RESULTS) $(ECO1_LOGS) $(ECO1_REPORTS)
	ECO_START=$(ECO1_START) ECO_RESULT=$@.tmp ECO_REPORT=$(ECO1_REPORTS)/eco1_changes.txt PLATFORM_DIR=$(PLATFORM_DIR) \
		$(LAYOUT_SCRIPT) flow/eco1.tcl > $(ECO1_LOGS)/eco1.log 2>&1 || (tail -30 $(ECO1_LOGS)/eco1.log; false)
	cp $(RESULTS)/6_final.sdc $(ECO1_RESULTS)/6_1_fill.sdc
	cp $(RESULTS)/6_final.sdc $(ECO1_RESULTS)/6_final.sdc
	mv $@.tmp $@

# final report, parasitics, netlist, DEF and GDS of the flow variant eco1, and a DEF of the ECO's own
# database, which keeps the routing obstructions for the floorplan check
eco1-finish: $(ECO1_RESULTS)/6_final.gds $(ECO1_RESULTS)/6_1_fill.def

$(ECO1_RESULTS)/6_1_fill.def: $(ECO1_RESULTS)/6_1_fill.odb
	ODB_FILE=$< DEF_FILE=$@ $(WRITE_DEF_CMD) > $(ECO1_LOGS)/def_6_1_fill.log 2>&1

$(ECO1_RESULTS)/6_final.gds: $(ECO1_RESULTS)/6_1_fill.odb
	$(FLOW) FLOW_VARIANT=eco1 do-6_report do-gds

eco1-signoff: eco1
	signoff run signoff/merlin_nlu_eco1.toml -j 4 $(SIGNOFF_FLAGS) --out build/signoff/merlin_nlu_eco1

# The project's own checks on the ECO layout, where the full-scan check must fail on the TABLE flop alone, and
# the ECO's equivalence, views, spare report and memory power split
ECO1_CHECKS := $(CURDIR)/build/checks-eco1
ECO1_VIEWS := $(CURDIR)/build/views-eco1

eco1-checks: eco1
	status=0; \
	flag=$$(sed -n 's|^connect \([^/]*\)/D (SDFH.*|\1|p' $(ECO1_REPORTS)/eco1_changes.txt); \
	test -n "$$flag" || { echo "no flag flop in $(ECO1_REPORTS)/eco1_changes.txt"; exit 1; }; \
	$(MAKE) checks CHECKS_RESULTS=$(ECO1_RESULTS) CHECKS_REPORTS=$(ECO1_REPORTS) CHECKS_BUILD=$(ECO1_CHECKS) \
		SYNTH_NETLIST=$(ECO1_NETLIST) EXTRA_BENCH_CONFIG=signoff/merlin_nlu_eco1.toml RTL_FILES="$(ECO1_RTL)" \
		FULL_SCAN_MISS="$$flag" || status=1; \
	$(MAKE) eco1-equivalence || status=1; \
	python3 scripts/check_floorplan.py --floorplan $(RESULTS)/2_1_floorplan.def --placed $(ECO1_RESULTS)/6_1_fill.def \
		--config flow/config.mk --platform $(FLOW_HOME)/platforms/asap7 --report $(ECO1_REPORTS)/floorplan_check.txt || status=1; \
	$(MAKE) views check-liberty check-views VIEWS_DB=$(ECO1_RESULTS)/6_final.odb VIEWS_GDS=$(ECO1_RESULTS)/6_final.gds \
		VIEWS_DIR=$(ECO1_VIEWS) FULL_SCAN_MISS="$$flag" || status=1; \
	$(MAKE) eco1-views-compare || status=1; \
	$(MAKE) power-report POWER_SIGNOFF=build/signoff/merlin_nlu_eco1 POWER_DIR=$(ECO1_CHECKS)/power || status=1; \
	exit $$status

# The abstract and the pin file of the ECO are those of release 1.2.
eco1-views-compare:
	for view in merlin_nlu.lef merlin_nlu_pins.tcl; do \
		cmp $(VIEWS_DIR)/$$view $(ECO1_VIEWS)/$$view && echo "$$view: equal to release 1.2" || exit 1; \
	done

# a picture of the change: 24 by 20 um around the slave's error flags, 0.03 um a pixel in 32 colours
eco1-picture: $(ECO1_REPORTS)/eco1_area.png

$(ECO1_REPORTS)/eco1_area.png: $(ECO1_RESULTS)/6_final.def flow/eco1_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_FILE=$@.full.png openroad -no_splash -threads $(CORES) flow/eco1_picture.tcl \
		> $(ECO1_LOGS)/eco1_picture.log 2>&1
	convert $@.full.png -colors 32 -strip PNG8:$@
	rm $@.full.png
