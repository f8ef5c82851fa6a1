# The eight-lane derivative's synthesis and layout, in build/x8, with its own settings in flow/x8

include tools/x8.mk

X8_NETLIST := $(X8)/synth/merlin_nlu_x8.v
X8_BUILD := $(X8)/flow
X8_RESULTS := $(X8_BUILD)/results/asap7/merlin_nlu_x8/base
X8_REPORTS := $(X8_BUILD)/reports/asap7/merlin_nlu_x8/base
X8_LOGS := $(X8_BUILD)/logs/asap7/merlin_nlu_x8/base
X8_CONFIG := flow/x8/config.mk

X8_FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(X8_CONFIG) \
	WORK_HOME=$(X8_BUILD) NLU_NETLIST=$(X8_NETLIST) NUM_CORES=$(CORES) DONT_USE_CELLS="$(DONT_USE)" $(FLOW_TOOL_VARS) \
	-o $(X8_RESULTS)/1_2_yosys.v -o $(X8_RESULTS)/1_2_yosys.sdc

.PHONY: x8-synth x8-floorplan x8-place x8-cts x8-grt x8-route x8-finish x8-gds x8-defs x8-check-floorplan \
	x8-early x8-picture x8-congestion-picture

x8-synth: $(X8_NETLIST)

# The sources' sum changes only with their content, so a new RTL commit synthesizes afresh.
$(X8_NETLIST): $(X8)/sources.sum $(X8_TOP) $(LAYOUT_SDC) $(SYNTH_SCRIPT) tools/x8.mk
	rm -rf $(X8)/synth
	mkdir -p $(X8)/synth
	$(X8_SYNTH_CMD) $(X8)/synth $(X8_RTL) > $(X8)/synth/synth.log 2>&1 || (tail -30 $(X8)/synth/synth.log; false)
	grep -h "FLOW-040" $(X8)/synth/synth.log

# Stage inputs, as for the 4-lane block: a stage is redone when its scripts, its section of the
# derivative's config.mk or the list of barred cells change.
x8_floorplan_files := $(X8_NETLIST) $(LAYOUT_SDC) flow/floorplan.tcl flow/pins.tcl flow/scan.tcl \
	flow/scan_swap.tcl flow/macros.tcl flow/pdn.tcl flow/pdn_check.tcl
x8_place_files := flow/place.tcl flow/x8/place.tcl flow/x8/memory_registers.tcl flow/x8/lanes.tcl flow/x8/global_place.tcl flow/x8/spares.tcl flow/scan_stitch.tcl \
	flow/place_repair.tcl
x8_cts_files := flow/cts.tcl flow/cts_repair.tcl flow/memory_clock.tcl flow/scan_order.tcl flow/x8/scan_leaves.tcl
x8_route_files :=
x8_finish_files := flow/final_report.tcl

X8_STAMPS := $(X8_BUILD)/stamps
x8_stage_settings = awk -v sections='$($(1)_sections)' \
	'BEGIN { negate = sub(/^!/, "", sections) } /^\# [a-z][a-z ]*$$/ { name = substr($$0, 3) } (name ~ "^(" sections ")$$") != negate' $(X8_CONFIG)

$(X8_STAMPS)/floorplan.sum: $(X8_NETLIST) FORCE
$(X8_STAMPS)/place.sum: $(X8_STAMPS)/floorplan.sum
$(X8_STAMPS)/cts.sum: $(X8_STAMPS)/place.sum
$(X8_STAMPS)/route.sum: $(X8_STAMPS)/cts.sum
$(X8_STAMPS)/finish.sum: $(X8_STAMPS)/route.sum

$(X8_STAMPS)/%.sum: FORCE
	mkdir -p $(X8_STAMPS) $(X8_RESULTS)
	{ echo '$(DONT_USE)'; cat /dev/null $(x8_$*_files); $(call x8_stage_settings,$*); } | md5sum > $@.new
	if cmp -s $@.new $@; then rm $@.new; else \
		cd $(X8_RESULTS) && rm -f $($*_results); mv $@.new $@; fi

$(X8_RESULTS)/1_2_yosys.v $(X8_RESULTS)/1_2_yosys.sdc &: $(X8_STAMPS)/floorplan.sum
	mkdir -p $(X8_RESULTS)
	cp $(X8_NETLIST) $(X8_RESULTS)/1_2_yosys.v
	cp constraints/implement.sdc $(X8_RESULTS)/1_2_yosys.sdc

$(X8_RESULTS)/%.def: $(X8_RESULTS)/%.odb
	ODB_FILE=$< DEF_FILE=$@ $(WRITE_DEF_CMD) > $(X8_LOGS)/def_$*.log 2>&1

x8-floorplan: $(X8_RESULTS)/1_2_yosys.v
	$(X8_FLOW) floorplan
	$(MAKE) $(foreach stage,$(floorplan_defs),$(X8_RESULTS)/$(stage).def)

x8-place: $(X8_STAMPS)/place.sum x8-floorplan
	$(X8_FLOW) place
	$(MAKE) $(foreach stage,$(place_defs),$(X8_RESULTS)/$(stage).def)

x8-cts: $(X8_STAMPS)/cts.sum x8-place
	$(X8_FLOW) cts
	$(MAKE) $(foreach stage,$(cts_defs),$(X8_RESULTS)/$(stage).def)

# Global routing writes a congestion report only when edges are over capacity, so the reports of an
# earlier route go before a new one.
x8-grt: $(X8_STAMPS)/route.sum x8-cts
	test -f $(X8_RESULTS)/5_1_grt.odb || rm -f $(X8_REPORTS)/congestion*.rpt
	$(X8_FLOW) grt
	$(MAKE) $(foreach stage,$(grt_defs),$(X8_RESULTS)/$(stage).def)

# Detailed routing starts only from a global route without overflow.
x8-route: x8-grt
	$(MAKE) x8-grt-check
	$(X8_FLOW) NUM_CORES=$(ROUTE_CORES) route
	$(MAKE) $(foreach stage,$(route_defs),$(X8_RESULTS)/$(stage).def)

# The final report writes 6_final.def itself.
x8-finish: $(X8_STAMPS)/finish.sum x8-route
	$(X8_FLOW) finish

x8-gds: x8-finish

x8-defs: x8-place

# The floorplan check with the derivative's outline, its spare flops on the chains and its lanes in their bands
X8_DIE := 0 0 239.76 119.88
X8_CORE := 1.08 1.08 238.68 118.80

x8-check-floorplan: x8-place
	python3 scripts/check_floorplan.py --floorplan $(X8_RESULTS)/2_1_floorplan.def --placed $(X8_RESULTS)/3_place.def \
		--config $(X8_CONFIG) --platform $(FLOW_HOME)/platforms/asap7 --report $(X8_REPORTS)/floorplan_check.txt \
		--die $(X8_DIE) --core $(X8_CORE) --spares-on-chains --lane-cells

x8-early: x8-place
	signoff run signoff/merlin_nlu_x8.toml -j 4 --early $(X8_RESULTS)/3_place.def --out build/signoff/x8-early

x8-picture: $(X8_REPORTS)/layout.png

$(X8_REPORTS)/layout.png: $(X8_RESULTS)/6_final.def flow/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_FILE=$@.full.png openroad -no_splash -threads $(CORES) flow/layout_picture.tcl \
		> $(X8_LOGS)/layout_picture.log 2>&1
	convert $@.full.png -colors 32 -strip PNG8:$@
	rm $@.full.png

# The global route's placement with a ring at each gcell edge over capacity, from the last congestion report
X8_CONGESTION_REPORT = $(firstword $(wildcard $(X8_REPORTS)/congestion_post_repair_timing.rpt) none)

x8-congestion-picture: $(X8_RESULTS)/5_1_grt.def flow/congestion_picture.tcl scripts/congestion_marks.py
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_FILE=$(X8_REPORTS)/congestion.full.png openroad -no_splash \
		-threads $(CORES) flow/congestion_picture.tcl > $(X8_LOGS)/congestion_picture.log 2>&1
	python3 scripts/congestion_marks.py --report $(X8_CONGESTION_REPORT) --picture $(X8_REPORTS)/congestion.full.png \
		--out $(X8_REPORTS)/congestion.png --die 239.76 119.88
	rm $(X8_REPORTS)/congestion.full.png
