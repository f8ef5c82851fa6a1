# Merlin-NLU build: synthesis, layout stages and the floorplan checks

include tools/tools.mk

RTL_PACKAGES := rtl/nlu_pkg.sv rtl/nlu_tables_pkg.sv
RTL_FILES ?= $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(sort $(wildcard rtl/*.sv)))

BUILD := $(CURDIR)/build/flow
NETLIST := $(BUILD)/synth/merlin_nlu.v
RESULTS := $(BUILD)/results/asap7/merlin_nlu/base
REPORTS := $(BUILD)/reports/asap7/merlin_nlu/base

# DFFHQx4 has no scan twin. The platform sets DONT_USE_CELLS itself, so it is given here.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*

FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(BUILD) NLU_NETLIST=$(NETLIST) NUM_CORES=4 DONT_USE_CELLS="$(DONT_USE)" $(FLOW_TOOL_VARS) \
	-o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

.PHONY: synth floorplan place cts route finish defs check-floorplan early ci-flow clean-flow FORCE

synth: $(NETLIST)

# The file list is kept in a file that changes only with the list, so another list also synthesizes afresh.
RTL_LIST := $(BUILD)/rtl_files.txt
$(RTL_LIST): FORCE
	mkdir -p $(BUILD)
	echo "$(RTL_FILES)" | cmp -s - $@ || echo "$(RTL_FILES)" > $@

$(NETLIST): $(RTL_LIST) $(RTL_FILES) $(wildcard constraints/*.sdc) $(SYNTH_SCRIPT)
	rm -rf $(BUILD)/synth
	mkdir -p $(BUILD)/synth
	$(SYNTH_CMD) $(BUILD)/synth $(RTL_FILES) > $(BUILD)/synth/synth.log 2>&1 || (tail -30 $(BUILD)/synth/synth.log; false)
	grep -h "FLOW-040" $(BUILD)/synth/synth.log

# The flow is told (-o) that these two are up to date, so a new netlist, SDC or flow setting starts the layout afresh.
$(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc &: $(NETLIST) $(wildcard constraints/*.sdc) $(wildcard flow/*)
	rm -rf $(BUILD)/results $(BUILD)/logs $(BUILD)/reports $(BUILD)/objects
	mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp constraints/implement.sdc $(RESULTS)/1_2_yosys.sdc

floorplan place cts route finish: $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc
	$(FLOW) $@

# each stage's database as DEF, for the checks and for other tools
STAGES := 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_floorplan 3_3_place_gp 3_4_place_resized 3_place
defs: place
	for stage in $(STAGES); do \
		ODB_FILE=$(RESULTS)/$$stage.odb DEF_FILE=$(RESULTS)/$$stage.def $(WRITE_DEF_CMD) > $(BUILD)/logs/def_$$stage.log 2>&1 || exit 1; \
	done

check-floorplan: defs
	python3 scripts/check_floorplan.py --floorplan $(RESULTS)/2_1_floorplan.def --placed $(RESULTS)/3_place.def \
		--config flow/config.mk --platform $(FLOW_HOME)/platforms/asap7 --report $(REPORTS)/floorplan_check.txt

early: defs
	signoff run signoff/merlin_nlu.toml -j 4 --early $(RESULTS)/3_place.def --out build/signoff/merlin_nlu.early

ci-flow: check-floorplan early

clean-flow:
	rm -rf $(BUILD)
