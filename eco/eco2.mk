# ECO 2 on release 1.3's routed database: the TABLE flop of ECO 1 stitched into an hclk scan chain. The RTL
# and bench are those of ECO 1, since the chains are made in the layout.

ECO2 := $(CURDIR)/build/eco2
ECO2_RESULTS := $(BUILD)/results/asap7/merlin_nlu/eco2
ECO2_LOGS := $(BUILD)/logs/asap7/merlin_nlu/eco2
ECO2_REPORTS := $(BUILD)/reports/asap7/merlin_nlu/eco2
ECO2_START := $(ECO1_RESULTS)/6_final.odb

.PHONY: eco2 eco2-layout eco2-finish eco2-signoff eco2-checks eco2-links eco2-views-compare eco2-picture

eco2: eco1-synth eco2-finish

# The layout change runs again when its script, the chain report or the content of release 1.3's routed
# database changes.
eco2-layout: $(ECO2_RESULTS)/6_1_fill.odb

$(ECO2)/layout.sum: $(ECO1_RESULTS)/6_final.gds FORCE
	mkdir -p $(ECO2)
	test -f $(ECO2_START)
	cat flow/eco2.tcl $(REPORTS)/scan_chains.txt $(ECO2_START) | md5sum > $@.new
	if cmp -s $@.new $@; then rm $@.new; else rm -rf $(ECO2_RESULTS) $(ECO2_LOGS) $(ECO2_REPORTS); mv $@.new $@; fi

$(ECO2_RESULTS)/6_1_fill.odb: $(ECO2)/layout.sum
	mkdir -p $(ECO2_RESULTS) $(ECO2_LOGS) $(ECO2_REPORTS)
	ECO_START=$(ECO2_START) ECO_CHAINS=$(REPORTS)/scan_chains.txt ECO_RESULT=$@.tmp ECO_REPORT=$(ECO2_REPORTS)/eco2_changes.txt \
		PLATFORM_DIR=$(PLATFORM_DIR) $(LAYOUT_SCRIPT) flow/eco2.tcl > $(ECO2_LOGS)/eco2.log 2>&1 || (tail -30 $(ECO2_LOGS)/eco2.log; false)
	cp $(ECO1_RESULTS)/6_final.sdc $(ECO2_RESULTS)/6_1_fill.sdc
	cp $(ECO1_RESULTS)/6_final.sdc $(ECO2_RESULTS)/6_final.sdc
	mv $@.tmp $@

# final report, parasitics, netlist, DEF and GDS of the flow variant eco2, and a DEF of the ECO's own database
eco2-finish: $(ECO2_RESULTS)/6_final.gds $(ECO2_RESULTS)/6_1_fill.def

$(ECO2_RESULTS)/6_1_fill.def: $(ECO2_RESULTS)/6_1_fill.odb
	ODB_FILE=$< DEF_FILE=$@ $(WRITE_DEF_CMD) > $(ECO2_LOGS)/def_6_1_fill.log 2>&1

$(ECO2_RESULTS)/6_final.gds: $(ECO2_RESULTS)/6_1_fill.odb
	$(FLOW) FLOW_VARIANT=eco2 do-6_report do-gds

eco2-signoff: eco2
	signoff run signoff/merlin_nlu_eco2.toml -j 4 $(SIGNOFF_FLAGS) --out build/signoff/merlin_nlu_eco2

# The project's own checks on the ECO 2 layout: full scan, scan shift through every chain with the TABLE flop
# set and cleared through its chain, the capture test, the four-state runs and the extra benches on the
# netlists, the slack of the new scan links, equivalence with release 1.3 in functional mode, the views with
# the chain description, and the memory power split
ECO2_CHECKS := $(CURDIR)/build/checks-eco2
ECO2_VIEWS := $(CURDIR)/build/views-eco2

eco2-checks: eco2
	status=0; \
	$(MAKE) checks scan-capture CHECKS_RESULTS=$(ECO2_RESULTS) CHECKS_REPORTS=$(ECO2_REPORTS) CHECKS_BUILD=$(ECO2_CHECKS) \
		SYNTH_NETLIST=$(ECO1_NETLIST) EXTRA_BENCH_CONFIG=signoff/merlin_nlu_eco2.toml SCAN_PROBE_NET=eco1_flag_n \
		RTL_FILES="$(ECO1_RTL)" || status=1; \
	$(MAKE) eco2-links || status=1; \
	$(MAKE) eco2-equivalence || status=1; \
	python3 scripts/check_floorplan.py --floorplan $(RESULTS)/2_1_floorplan.def --placed $(ECO2_RESULTS)/6_1_fill.def \
		--config flow/config.mk --platform $(FLOW_HOME)/platforms/asap7 --max-chain 500 --report $(ECO2_REPORTS)/floorplan_check.txt || status=1; \
	$(MAKE) views check-liberty check-views VIEWS_DB=$(ECO2_RESULTS)/6_final.odb VIEWS_GDS=$(ECO2_RESULTS)/6_final.gds \
		VIEWS_DIR=$(ECO2_VIEWS) || status=1; \
	$(MAKE) eco2-views-compare || status=1; \
	$(MAKE) power-report POWER_SIGNOFF=build/signoff/merlin_nlu_eco2 POWER_DIR=$(ECO2_CHECKS)/power || status=1; \
	exit $$status

# setup and hold in shift of the links into and out of the TABLE flop, at SS and FF on the routed parasitics,
# and of the link that they replace on release 1.3's
eco2-links:
	for corner in SS FF; do \
		LINK_CORNER=$$corner LINK_DB=$(ECO2_RESULTS)/6_final.odb LINK_SPEF=$(ECO2_RESULTS)/6_final.spef \
			LINK_REPORT=$(ECO2_REPORTS)/links_$$corner.txt LINK_PAIR=$(ECO2_REPORTS)/links_replaced.txt PLATFORM_DIR=$(PLATFORM_DIR) \
			$(LAYOUT_SCRIPT) scripts/link_slack.tcl > $(ECO2_LOGS)/links_$$corner.log 2>&1 || \
			{ tail -5 $(ECO2_LOGS)/links_$$corner.log; exit 1; }; \
		LINK_CORNER=$$corner LINK_DB=$(ECO1_RESULTS)/6_final.odb LINK_SPEF=$(ECO1_RESULTS)/6_final.spef \
			LINK_REPORT=$(ECO2_REPORTS)/links_before_$$corner.txt LINK_REPLACED=$(ECO2_REPORTS)/links_replaced.txt \
			PLATFORM_DIR=$(PLATFORM_DIR) $(LAYOUT_SCRIPT) scripts/link_slack.tcl > $(ECO2_LOGS)/links_before_$$corner.log 2>&1 || \
			{ tail -5 $(ECO2_LOGS)/links_before_$$corner.log; exit 1; }; \
		cat $(ECO2_REPORTS)/links_before_$$corner.txt $(ECO2_REPORTS)/links_$$corner.txt; \
	done

# The abstract and the pin file of ECO 2 are those of release 1.3, and its chain description differs from
# release 1.3's in the chain that takes the TABLE flop alone.
eco2-views-compare:
	$(MAKE) $(ECO1_VIEWS)/merlin_nlu_scan_chains.txt VIEWS_DB=$(ECO1_RESULTS)/6_final.odb VIEWS_DIR=$(ECO1_VIEWS)
	for view in merlin_nlu.lef merlin_nlu_pins.tcl; do \
		cmp $(ECO1_VIEWS)/$$view $(ECO2_VIEWS)/$$view && echo "$$view: equal to release 1.3" || exit 1; \
	done
	flag=$$(sed -n 's/^found: the TABLE flop is \([^ ]*\) .*/\1/p' $(ECO2_REPORTS)/eco2_changes.txt); \
	chain=$$(awk -v flop="$$flag" '/^chain / { chain = $$2 } $$2 == flop { print chain }' $(ECO2_VIEWS)/merlin_nlu_scan_chains.txt); \
	test -n "$$chain" || { echo "the TABLE flop $$flag is on no chain of release 1.4"; exit 1; }; \
	sums=$$(for release in $(ECO1_VIEWS) $(ECO2_VIEWS); do \
		awk -v taken=$$chain '/^chain / { chain = $$2 } !/^#/ && chain != taken' $$release/merlin_nlu_scan_chains.txt | md5sum; \
	done | uniq | wc -l); \
	test $$sums -eq 1 || { echo "the chain descriptions differ outside chain $$chain"; exit 1; }; \
	echo "chain descriptions: equal to release 1.3 but for chain $$chain, which takes $$flag"; \
	grep "^chain $$chain " $(ECO1_VIEWS)/merlin_nlu_scan_chains.txt $(ECO2_VIEWS)/merlin_nlu_scan_chains.txt

# a picture of the change: 52 by 16 um around the new links, 0.04 um a pixel in 32 colours, with the nets
# and flops that the change report names
eco2-picture: $(ECO2_REPORTS)/eco2_area.png

$(ECO2_REPORTS)/eco2_area.png: $(ECO2_RESULTS)/6_final.def flow/eco2_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_FILE=$@.full.png \
		PICTURE_NETS="$$(sed -n 's/^  \([^,]*\), [0-9]* pins$$/\1/p' $(ECO2_REPORTS)/eco2_changes.txt)" \
		PICTURE_INSTS="$$(sed -n 's|^connect \([^/]*\)/.*|\1|p' $(ECO2_REPORTS)/eco2_changes.txt | sort -u)" \
		openroad -no_splash -threads $(CORES) flow/eco2_picture.tcl > $(ECO2_LOGS)/eco2_picture.log 2>&1
	convert $@.full.png -colors 32 -strip PNG8:$@
	rm $@.full.png

