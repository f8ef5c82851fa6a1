# The 1.1 GHz grade's synthesis and layout, in build/x8_1100, with its own settings in flow/x8_1100 and the
# derivative's floorplan, placement and clock tree scripts
include tools/x8_1100.mk

X8_1100_NETLIST := $(X8_1100)/synth/merlin_nlu_x8_1100.v
X8_1100_BUILD := $(X8_1100)/flow
X8_1100_RESULTS := $(X8_1100_BUILD)/results/asap7/merlin_nlu_x8_1100/base
X8_1100_REPORTS := $(X8_1100_BUILD)/reports/asap7/merlin_nlu_x8_1100/base
X8_1100_LOGS := $(X8_1100_BUILD)/logs/asap7/merlin_nlu_x8_1100/base
X8_1100_CONFIG := flow/x8_1100/config.mk

X8_1100_FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(X8_1100_CONFIG) \
	WORK_HOME=$(X8_1100_BUILD) NLU_NETLIST=$(X8_1100_NETLIST) NUM_CORES=$(CORES) DONT_USE_CELLS="$(DONT_USE)" $(FLOW_TOOL_VARS) \
	-o $(X8_1100_RESULTS)/1_2_yosys.v -o $(X8_1100_RESULTS)/1_2_yosys.sdc

.PHONY: x8-1100-synth x8-1100-floorplan x8-1100-place x8-1100-cts x8-1100-grt x8-1100-route x8-1100-finish x8-1100-gds \
	x8-1100-defs x8-1100-check-floorplan x8-1100-early x8-1100-picture x8-1100-congestion-picture

X8_1100_LAYOUT_SDC := constraints/x8_1100/implement.sdc constraints/x8_1100/common.sdc constraints/interfaces.sdc

x8-1100-synth: $(X8_1100_NETLIST)

# The sources' sum changes only with their content, so a new RTL commit synthesizes afresh.
$(X8_1100_NETLIST): $(X8_1100)/sources.sum $(X8_1100_TOP) $(X8_1100_LAYOUT_SDC) $(SYNTH_SCRIPT) tools/x8_1100.mk
	rm -rf $(X8_1100)/synth
	mkdir -p $(X8_1100)/synth
	$(X8_1100_SYNTH_CMD) $(X8_1100)/synth $(X8_1100_RTL) > $(X8_1100)/synth/synth.log 2>&1 || (tail -30 $(X8_1100)/synth/synth.log; false)
	grep -h "FLOW-040" $(X8_1100)/synth/synth.log

# Stage inputs, as for the 4-lane block: a stage is redone when its scripts, its section of the
# grade's config.mk or the list of barred cells change.
x8_1100_floorplan_files := $(X8_1100_NETLIST) $(X8_1100_LAYOUT_SDC) flow/floorplan.tcl flow/pins.tcl flow/scan.tcl \
	flow/scan_swap.tcl flow/macros.tcl flow/pdn.tcl flow/pdn_check.tcl
x8_1100_place_files := flow/place.tcl flow/x8_1100/place.tcl flow/x8/place.tcl flow/x8/memory_registers.tcl flow/x8/lanes.tcl flow/x8/global_place.tcl flow/x8/spares.tcl flow/scan_stitch.tcl \
	flow/place_repair.tcl
x8_1100_cts_files := flow/cts.tcl flow/cts_repair.tcl flow/memory_clock.tcl flow/scan_order.tcl flow/x8/scan_leaves.tcl
x8_1100_route_files :=
x8_1100_finish_files := flow/final_report.tcl

X8_1100_STAMPS := $(X8_1100_BUILD)/stamps
x8_1100_stage_settings = awk -v sections='$($(1)_sections)' \
	'BEGIN { negate = sub(/^!/, "", sections) } /^\# [a-z][a-z ]*$$/ { name = substr($$0, 3) } (name ~ "^(" sections ")$$") != negate' $(X8_1100_CONFIG)

$(X8_1100_STAMPS)/floorplan.sum: $(X8_1100_NETLIST) FORCE
$(X8_1100_STAMPS)/place.sum: $(X8_1100_STAMPS)/floorplan.sum
$(X8_1100_STAMPS)/cts.sum: $(X8_1100_STAMPS)/place.sum
$(X8_1100_STAMPS)/route.sum: $(X8_1100_STAMPS)/cts.sum
$(X8_1100_STAMPS)/finish.sum: $(X8_1100_STAMPS)/route.sum

$(X8_1100_STAMPS)/%.sum: FORCE
	mkdir -p $(X8_1100_STAMPS) $(X8_1100_RESULTS)
	{ echo '$(DONT_USE)'; cat /dev/null $(x8_1100_$*_files); $(call x8_1100_stage_settings,$*); } | md5sum > $@.new
	if cmp -s $@.new $@; then rm $@.new; else \
		cd $(X8_1100_RESULTS) && rm -f $($*_results); mv $@.new $@; fi

$(X8_1100_RESULTS)/1_2_yosys.v $(X8_1100_RESULTS)/1_2_yosys.sdc &: $(X8_1100_STAMPS)/floorplan.sum
	mkdir -p $(X8_1100_RESULTS)
	cp $(X8_1100_NETLIST) $(X8_1100_RESULTS)/1_2_yosys.v
	cp constraints/x8_1100/implement.sdc $(X8_1100_RESULTS)/1_2_yosys.sdc

$(X8_1100_RESULTS)/%.def: $(X8_1100_RESULTS)/%.odb
	ODB_FILE=$< DEF_FILE=$@ $(WRITE_DEF_CMD) > $(X8_1100_LOGS)/def_$*.log 2>&1

x8-1100-floorplan: $(X8_1100_RESULTS)/1_2_yosys.v
	$(X8_1100_FLOW) floorplan
	$(MAKE) $(foreach stage,$(floorplan_defs),$(X8_1100_RESULTS)/$(stage).def)

x8-1100-place: $(X8_1100_STAMPS)/place.sum x8-1100-floorplan
	$(X8_1100_FLOW) place
	$(MAKE) $(foreach stage,$(place_defs),$(X8_1100_RESULTS)/$(stage).def)

x8-1100-cts: $(X8_1100_STAMPS)/cts.sum x8-1100-place
	$(X8_1100_FLOW) cts
	$(MAKE) $(foreach stage,$(cts_defs),$(X8_1100_RESULTS)/$(stage).def)

# Global routing writes a congestion report only when edges are over capacity, so the reports of an
# earlier route go before a new one.
x8-1100-grt: $(X8_1100_STAMPS)/route.sum x8-1100-cts
	test -f $(X8_1100_RESULTS)/5_1_grt.odb || rm -f $(X8_1100_REPORTS)/congestion*.rpt
	$(X8_1100_FLOW) grt
	$(MAKE) $(foreach stage,$(grt_defs),$(X8_1100_RESULTS)/$(stage).def)

# Detailed routing starts only from a global route without overflow.
x8-1100-route: x8-1100-grt
	$(MAKE) x8-1100-grt-check
	$(X8_1100_FLOW) NUM_CORES=$(ROUTE_CORES) route
	$(MAKE) $(foreach stage,$(route_defs),$(X8_1100_RESULTS)/$(stage).def)

# The final report writes 6_final.def itself.
x8-1100-finish: $(X8_1100_STAMPS)/finish.sum x8-1100-route
	$(X8_1100_FLOW) finish

x8-1100-gds: x8-1100-finish

x8-1100-defs: x8-1100-place

# The floorplan check with the derivative's outline, which the grade keeps, its spare flops on the chains and its lanes in their bands
X8_1100_DIE := 0 0 239.76 119.88
X8_1100_CORE := 1.08 1.08 238.68 118.80

x8-1100-check-floorplan: x8-1100-place
	python3 scripts/check_floorplan.py --floorplan $(X8_1100_RESULTS)/2_1_floorplan.def --placed $(X8_1100_RESULTS)/3_place.def \
		--config $(X8_1100_CONFIG) --platform $(FLOW_HOME)/platforms/asap7 --report $(X8_1100_REPORTS)/floorplan_check.txt \
		--die $(X8_1100_DIE) --core $(X8_1100_CORE) --spares-on-chains --lane-cells

x8-1100-early: x8-1100-place
	signoff run signoff/merlin_nlu_x8_1100.toml -j 4 --early $(X8_1100_RESULTS)/3_place.def --out build/signoff/x8-1100-early

x8-1100-picture: $(X8_1100_REPORTS)/layout.png

$(X8_1100_REPORTS)/layout.png: $(X8_1100_RESULTS)/6_final.def flow/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_FILE=$@.full.png openroad -no_splash -threads $(CORES) flow/layout_picture.tcl \
		> $(X8_1100_LOGS)/layout_picture.log 2>&1
	convert $@.full.png -colors 32 -strip PNG8:$@
	rm $@.full.png

# The global route's placement with a ring at each gcell edge over capacity, from the last congestion report
X8_1100_CONGESTION_REPORT = $(firstword $(wildcard $(X8_1100_REPORTS)/congestion_post_repair_timing.rpt) none)

x8-1100-congestion-picture: $(X8_1100_RESULTS)/5_1_grt.def flow/congestion_picture.tcl scripts/congestion_marks.py
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_FILE=$(X8_1100_REPORTS)/congestion.full.png openroad -no_splash \
		-threads $(CORES) flow/congestion_picture.tcl > $(X8_1100_LOGS)/congestion_picture.log 2>&1
	python3 scripts/congestion_marks.py --report $(X8_1100_CONGESTION_REPORT) --picture $(X8_1100_REPORTS)/congestion.full.png \
		--out $(X8_1100_REPORTS)/congestion.png --die 239.76 119.88
	rm $(X8_1100_REPORTS)/congestion.full.png
