# Merlin-NLU build: synthesis, layout stages, floorplan checks and sign-off

include tools/tools.mk
include tools/checks.mk
include tools/equivalence.mk
include tests/unit/unit.mk
include tests/unit/fabric/fabric.mk
include flow/views.mk

RTL_PACKAGES := rtl/nlu_pkg.sv rtl/nlu_tables_pkg.sv
RTL_FILES ?= $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(sort $(wildcard rtl/*.sv)))

BUILD := $(CURDIR)/build/flow
NETLIST := $(BUILD)/synth/merlin_nlu.v
RESULTS := $(BUILD)/results/asap7/merlin_nlu/base
REPORTS := $(BUILD)/reports/asap7/merlin_nlu/base
LOGS := $(BUILD)/logs/asap7/merlin_nlu/base

# DFFHQx4 has no scan twin. The platform sets DONT_USE_CELLS itself, so it is given here. Scan flops
# stay usable, so that repair can size the ones that the scan swap put in, and no step adds flops.
# The clock inverters are kept for clocks, so that the scan_en tree is built of plain buffers and inverters.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* CKINVDC* DFFHQx4_*

# Detailed routing gets more threads than the other stages.
CORES := 4
ROUTE_CORES := 8

FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(BUILD) NLU_NETLIST=$(NETLIST) NUM_CORES=$(CORES) DONT_USE_CELLS="$(DONT_USE)" $(FLOW_TOOL_VARS) \
	-o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

.PHONY: synth floorplan place cts grt route finish gds picture defs check-floorplan early ci-flow ci signoff hold-report power-report clean-flow FORCE

synth: $(NETLIST)

# The file list is kept in a file that changes only with the list, so another list also synthesizes afresh.
RTL_LIST := $(BUILD)/rtl_files.txt
$(RTL_LIST): FORCE
	mkdir -p $(BUILD)
	echo "$(RTL_FILES)" | cmp -s - $@ || echo "$(RTL_FILES)" > $@

# the constraints that synthesis and layout read; the mode files and the views' SDC are for sign-off
LAYOUT_SDC := constraints/implement.sdc constraints/common.sdc constraints/interfaces.sdc

$(NETLIST): $(RTL_LIST) $(RTL_FILES) $(LAYOUT_SDC) $(SYNTH_SCRIPT)
	rm -rf $(BUILD)/synth
	mkdir -p $(BUILD)/synth
	$(SYNTH_CMD) $(BUILD)/synth $(RTL_FILES) > $(BUILD)/synth/synth.log 2>&1 || (tail -30 $(BUILD)/synth/synth.log; false)
	grep -h "FLOW-040" $(BUILD)/synth/synth.log

# Stage inputs. A stage is redone when the content of its scripts, of its section of flow/config.mk or
# the list of barred cells changes, and the flow then redoes every later stage because their inputs are
# newer. A section starts at a lowercase label, and those other than placement, clock tree, routing and
# finish belong to the floorplan.
floorplan_files := $(NETLIST) $(LAYOUT_SDC) flow/floorplan.tcl flow/pins.tcl flow/scan.tcl \
	flow/scan_swap.tcl flow/macros.tcl flow/pdn.tcl flow/pdn_check.tcl
place_files := flow/place.tcl flow/global_place.tcl flow/scan_stitch.tcl flow/spares.tcl flow/place_repair.tcl
cts_files := flow/cts.tcl flow/cts_repair.tcl flow/memory_clock.tcl flow/scan_order.tcl
route_files :=
finish_files := flow/final_report.tcl

floorplan_sections := !placement|clock tree|routing|finish
place_sections := placement
cts_sections := clock tree
route_sections := routing
finish_sections := finish

# each stage's results, its own and those of later stages
floorplan_results := 1_* 2_* 3_* 4_* 5_* 6_*
place_results := 3_* 4_* 5_* 6_*
cts_results := 4_* 5_* 6_*
route_results := 5_* route.guide 6_*
finish_results := 6_*

STAMPS := $(BUILD)/stamps
stage_settings = awk -v sections='$($(1)_sections)' \
	'BEGIN { negate = sub(/^!/, "", sections) } /^\# [a-z][a-z ]*$$/ { name = substr($$0, 3) } (name ~ "^(" sections ")$$") != negate' flow/config.mk

$(STAMPS)/floorplan.sum: $(NETLIST) FORCE
$(STAMPS)/place.sum: $(STAMPS)/floorplan.sum
$(STAMPS)/cts.sum: $(STAMPS)/place.sum
$(STAMPS)/route.sum: $(STAMPS)/cts.sum
$(STAMPS)/finish.sum: $(STAMPS)/route.sum

$(STAMPS)/%.sum: FORCE
	mkdir -p $(STAMPS) $(RESULTS)
	{ echo '$(DONT_USE)'; cat /dev/null $($*_files); $(call stage_settings,$*); } | md5sum > $@.new
	if cmp -s $@.new $@; then rm $@.new; else \
		cd $(RESULTS) && rm -f $($*_results); mv $@.new $@; fi

# The flow is told (-o) that these two are up to date, so the floorplan stamp starts the layout afresh.
$(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc &: $(STAMPS)/floorplan.sum
	mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp constraints/implement.sdc $(RESULTS)/1_2_yosys.sdc

# Every stage writes its databases as DEF too, for the checks and for other tools.
floorplan_defs := 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_floorplan
place_defs := 3_3_place_gp 3_4_place_resized 3_place
cts_defs := 4_cts
grt_defs := 5_1_grt
route_defs := 5_1_grt 5_2_route 5_route
finish_defs := 6_final

$(RESULTS)/%.def: $(RESULTS)/%.odb
	ODB_FILE=$< DEF_FILE=$@ $(WRITE_DEF_CMD) > $(LOGS)/def_$*.log 2>&1

floorplan: $(RESULTS)/1_2_yosys.v
	$(FLOW) floorplan
	$(MAKE) $(foreach stage,$(floorplan_defs),$(RESULTS)/$(stage).def)

place: $(STAMPS)/place.sum floorplan
	$(FLOW) place
	$(MAKE) $(foreach stage,$(place_defs),$(RESULTS)/$(stage).def)

cts: $(STAMPS)/cts.sum place
	$(FLOW) cts
	$(MAKE) $(foreach stage,$(cts_defs),$(RESULTS)/$(stage).def)

# Global routing alone, to judge congestion and timing before detailed routing starts
grt: $(STAMPS)/route.sum cts
	$(FLOW) grt
	$(MAKE) $(foreach stage,$(grt_defs),$(RESULTS)/$(stage).def)

route: $(STAMPS)/route.sum cts
	$(FLOW) NUM_CORES=$(ROUTE_CORES) route
	$(MAKE) $(foreach stage,$(route_defs),$(RESULTS)/$(stage).def)

# The final report writes 6_final.def itself, without the routing obstructions.
finish: $(STAMPS)/finish.sum route
	$(FLOW) finish

$(RESULTS)/6_final.def: ;

gds: finish

# A small picture of the final layout for the documents, 0.25 um a pixel in 32 colours
picture: $(REPORTS)/layout.png

$(REPORTS)/layout.png: $(RESULTS)/6_final.def flow/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_FILE=$@.full.png openroad -no_splash -threads $(CORES) flow/layout_picture.tcl \
		> $(LOGS)/layout_picture.log 2>&1
	convert $@.full.png -colors 32 -strip PNG8:$@
	rm $@.full.png

# DEF of every stage up to placement
defs: place

check-floorplan: place
	python3 scripts/check_floorplan.py --floorplan $(RESULTS)/2_1_floorplan.def --placed $(RESULTS)/3_place.def \
		--config flow/config.mk --platform $(FLOW_HOME)/platforms/asap7 --report $(REPORTS)/floorplan_check.txt

early: place
	signoff run signoff/merlin_nlu.toml -j 4 --early $(RESULTS)/3_place.def --out build/signoff/merlin_nlu.early

ci-flow: check-floorplan early

# The test command of CI: the model's tables and the cases, the patched copies of the sources, then six parts
# side by side, each in a log of its own that is printed when all are done, and last the released line's
# netlists. Each design has a bench part and a flow part, and the flow part runs beside the longer bench part.
# 4 lanes, bench: the unit benches and sign-off of the sources and the patched bench with coverage and mutants.
# 4 lanes, flow: the netlist, the flow through placement with its checks, equivalence of the placed netlist,
# scan shift and the four-state run.
# 8 lanes and 1.1 GHz, bench: sign-off of the sources and bench with coverage and mutants.
# 8 lanes and 1.1 GHz, flow: the flow through placement with the floorplan check and the early sign-off run,
# and equivalence of the placed netlist.
# Any make that reaches a patched copy recomputes the sum of its sources in place. So the copies are made before
# the parts start, only the flow part of a design makes its netlist, and the released netlists, the derivative's
# among them, are checked once all parts have ended. That way no two make processes ever build the same file.
CI_LOGS := $(CURDIR)/build/ci
CI_PARTS := x4-bench x4-flow x8-bench x8-flow x8-1100-bench x8-1100-flow

.PHONY: ci-x4 ci-x8 ci-x8-1100 $(CI_PARTS:%=ci-%)

ci: tools-check
	python3 model/gen_tables.py --check
	rm -rf build/cases
	python3 tests/gen_cases.py --out build/cases
	diff -r -x README.rst build/cases tests/cases
	rm -rf $(CI_LOGS)
	mkdir -p $(CI_LOGS)
	$(MAKE) x4-sources x8-sources x8-1100-sources
	for part in $(CI_PARTS); do \
		{ $(MAKE) ci-$$part; echo $$? > $(CI_LOGS)/$$part.exit; } > $(CI_LOGS)/$$part.log 2>&1 & \
	done; \
	wait; \
	{ $(MAKE) released-check-netlists; echo $$? > $(CI_LOGS)/released.exit; } > $(CI_LOGS)/released.log 2>&1; \
	status=0; \
	for part in $(CI_PARTS) released; do echo "==== $$part"; cat $(CI_LOGS)/$$part.log; done; \
	for part in $(CI_PARTS) released; do \
		code=$$(cat $(CI_LOGS)/$$part.exit); echo "$$part: exit $$code"; test "$$code" = 0 || status=1; \
	done; \
	exit $$status

ci-x4-bench:
	mkdir -p build/unit build/unit-fabric
	$(MAKE) -j 4 unit unit-fabric UNIT_BUILD=$(CURDIR)/build/unit FABRIC_BUILD=$(CURDIR)/build/unit-fabric
	signoff run signoff/merlin_nlu.toml -j 4 --only lock,design,bench,coverage,mutants --out build/signoff/ci

ci-x4-flow:
	$(MAKE) synth
	$(MAKE) ci-flow
	$(MAKE) equivalence scan-shift xprop

ci-x8-bench:
	signoff run signoff/merlin_nlu_x8.toml -j 4 --only lock,design,bench,coverage,mutants --out build/signoff/ci-x8

ci-x8-flow:
	$(MAKE) x8-check-floorplan x8-early x8-equivalence

ci-x8-1100-bench:
	signoff run signoff/merlin_nlu_x8_1100.toml -j 4 --only lock,design,bench,coverage,mutants --out build/signoff/ci-x8-1100

ci-x8-1100-flow:
	$(MAKE) x8-1100-check-floorplan x8-1100-early x8-1100-equivalence

# one design's parts of CI, one after the other
ci-x4:
	$(MAKE) x4-sources
	$(MAKE) ci-x4-bench ci-x4-flow

ci-x8:
	$(MAKE) x8-sources
	$(MAKE) ci-x8-bench ci-x8-flow

ci-x8-1100:
	$(MAKE) x8-1100-sources
	$(MAKE) ci-x8-1100-bench ci-x8-1100-flow

# The released line, which make must rebuild to the digit: the synthesized netlist and the routed DEF of each
# of the three released blocks, as the last release run built them.
RELEASED_SUMS := signoff/released.md5

.PHONY: released-check released-check-netlists

# Each file's first line names the version of the tool that wrote it, which the sums depend on as well.
released-check:
	for file in $$(awk '{ print $$2 }' $(RELEASED_SUMS)); do if test -f $$file; then echo "$$file: $$(head -1 $$file)"; fi; done
	md5sum -c $(RELEASED_SUMS)

# the three netlists alone, for CI, which routes nothing
released-check-netlists: synth x8-synth x8-1100-synth
	for file in $$(awk '/ build\/.*\/synth\// { print $$2 }' $(RELEASED_SUMS)); do echo "$$file: $$(head -1 $$file)"; done
	grep " build/.*/synth/" $(RELEASED_SUMS) | md5sum -c -

# Sign-off from a clean checkout, in three parts side by side, each with its log in build/signoff-logs. Each
# part builds its block afresh to GDS, then runs the sign-off command, the project's own checks and the views
# with their checks, and the grade's part adds its hold report. Once all three have ended, the released line's md5 sums are compared and
# the grade's views are checked. These checks hold the grade's pin file to release 2.0's, which the derivative's
# part writes, so they wait for it. A part whose build fails ends there. Every check runs even when another
# fails, the recipe fails if any did, and the end of the output gives each part's verdicts and failed targets.
#
# The three layouts are built side by side at the pinned thread counts, on which the released DEFs depend. Where
# detailed routes (8 threads each) overlap, up to 20 threads share the 15 cores for a few minutes, which slows
# the builds but changes no result. A whole sign-off run peaks at about 16 GB on the 4-lane layout and 20 GB on
# an eight-lane one (run 043), so two runs may overlap within the machine's 47 GB. Release 2.0's run has a lock
# of its own, and the 4-lane block and the grade take turns through another, so that the two eight-lane runs
# overlap only in the second half of release 2.0's. Each run writes its peak memory beside its log.
SIGNOFF_LOGS := $(CURDIR)/build/signoff-logs
SIGNOFF_PARTS := x4 x8 x8-1100
SIGNOFF_CONFIGS := merlin_nlu merlin_nlu_x8 merlin_nlu_x8_1100

.PHONY: signoff-x4 signoff-x8 signoff-x8-1100 $(SIGNOFF_CONFIGS:%=signoff-run-%) $(SIGNOFF_CONFIGS:%=release-run-%) x8-power-report x8-1100-power-report

signoff:
	rm -rf $(BUILD) $(X4) $(X8) $(X8_CHECKS) $(X8_1100) $(X8_1100_CHECKS) $(SIGNOFF_LOGS)
	mkdir -p $(SIGNOFF_LOGS); \
	start=$$(date +%s); \
	for part in $(SIGNOFF_PARTS); do \
		{ $(MAKE) signoff-$$part; echo "$$? $$(date +%s)" > $(SIGNOFF_LOGS)/$$part.exit; } > $(SIGNOFF_LOGS)/$$part.log 2>&1 & \
	done; \
	wait; \
	{ $(MAKE) -k released-check x8-1100-check-views x8-1100-check-pin-file; \
		echo "$$? $$(date +%s)" > $(SIGNOFF_LOGS)/last.exit; } > $(SIGNOFF_LOGS)/last.log 2>&1; \
	status=0; \
	for part in $(SIGNOFF_PARTS) last; do \
		read code end < $(SIGNOFF_LOGS)/$$part.exit; \
		echo "==== $$part: exit $$code after $$(( (end - start) / 60 )) minutes, $(SIGNOFF_LOGS)/$$part.log"; \
		if test $$part = last; then cat $(SIGNOFF_LOGS)/last.log; else grep -E "^SIGNOFF |\*\*\*" $(SIGNOFF_LOGS)/$$part.log; fi; \
		test "$$code" = 0 || status=1; \
	done; \
	cat $(SIGNOFF_LOGS)/*.memory; \
	exit $$status

signoff-x4:
	$(MAKE) x4-sources
	$(MAKE) gds
	$(MAKE) -k signoff-run-merlin_nlu checks check-floorplan views check-liberty check-views hold-report power-report

signoff-x8:
	$(MAKE) x8-gds
	$(MAKE) -k signoff-run-merlin_nlu_x8 x8-checks x8-check-floorplan x8-views x8-check-liberty x8-check-views \
		x8-netlist-benches x8-power-report

signoff-x8-1100:
	$(MAKE) x8-1100-gds
	$(MAKE) -k signoff-run-merlin_nlu_x8_1100 x8-1100-checks x8-1100-check-floorplan x8-1100-views x8-1100-check-liberty \
		x8-1100-netlist-benches x8-1100-hold-report x8-1100-power-report

# one sign-off run a lane at a time, with SIGNOFF_FLAGS
signoff_lane = $(if $(filter merlin_nlu_x8,$(1)),x8,x4-x8-1100)

$(SIGNOFF_CONFIGS:%=signoff-run-%): signoff-run-%:
	mkdir -p $(SIGNOFF_LOGS)
	flock $(SIGNOFF_LOGS)/signoff-$(call signoff_lane,$*).lock python3 scripts/peak_memory.py $(SIGNOFF_LOGS)/$*.memory \
		signoff run signoff/$*.toml -j 4 $(SIGNOFF_FLAGS) --out build/signoff/$*

# A release run of one configuration on what make signoff built. It compares the figures with
# runs/signoff.csv, so a --record run that renews them must be a run of its own (SIGNOFF_FLAGS=--record).
$(SIGNOFF_CONFIGS:%=release-run-%): release-run-%:
	mkdir -p $(SIGNOFF_LOGS)
	flock $(SIGNOFF_LOGS)/signoff-$(call signoff_lane,$*).lock python3 scripts/peak_memory.py $(SIGNOFF_LOGS)/$*.release.memory \
		signoff run signoff/$*.toml -j 4 --release --out build/signoff/$*.release

x8-power-report:
	$(MAKE) power-report POWER_SIGNOFF=build/signoff/merlin_nlu_x8 POWER_DIR=$(X8_CHECKS)/power

x8-1100-power-report:
	$(MAKE) power-report POWER_SIGNOFF=build/signoff/merlin_nlu_x8_1100 POWER_DIR=$(X8_1100_CHECKS)/power

# Hold buffers by class at each corner, and the endpoints of each timing exception, on the routed layout
hold-report:
	for corner in FF SS; do \
		HOLD_CORNER=$$corner HOLD_DB=$(RESULTS)/6_final.odb HOLD_REPORT=$(REPORTS)/hold_classes_$$corner.txt \
			PLATFORM_DIR=$(PLATFORM_DIR) $(LAYOUT_SCRIPT) scripts/hold_classes.tcl > $(LOGS)/hold_classes_$$corner.log 2>&1 || \
			{ tail -5 $(LOGS)/hold_classes_$$corner.log; exit 1; }; \
	done
	EXCEPTION_DB=$(RESULTS)/6_final.odb EXCEPTION_REPORT=$(REPORTS)/exceptions.txt PLATFORM_DIR=$(PLATFORM_DIR) \
		$(LAYOUT_SCRIPT) scripts/exception_report.tcl > $(LOGS)/exceptions.log 2>&1 || (tail -5 $(LOGS)/exceptions.log; false)
	grep -c "" $(REPORTS)/exceptions.txt

# The memories' power on the workload, split into clock pins, other pins and leakage, from the sign-off folder
POWER_SIGNOFF ?= build/signoff/merlin_nlu
POWER_DIR ?= build/checks/power

power-report:
	mkdir -p $(POWER_DIR)
	python3 scripts/memory_power.py $(POWER_SIGNOFF) > $(POWER_DIR)/memory_power.txt || \
		(cat $(POWER_DIR)/memory_power.txt; false)
	grep "all memories" $(POWER_DIR)/memory_power.txt

clean-flow:
	rm -rf $(BUILD)

# The 4-lane bench: the locked bench with the checks of the TABLE flag, in a copy. A hunk that does not apply
# exactly fails the build.
X4 := $(CURDIR)/build/x4
X4_SRC := $(X4)/src
X4_PATCHES := eco/eco1_tb.patch

.PHONY: x4-sources

x4-sources: $(X4)/sources.sum

$(X4)/sources.sum: FORCE
	mkdir -p $(X4)
	cat $(X4_PATCHES) tb/*.sv | md5sum > $@.new
	if cmp -s $@.new $@ && test -d $(X4_SRC); then rm $@.new; else \
		rm -rf $(X4_SRC) $@ && mkdir -p $(X4_SRC)/tb && cp tb/*.sv $(X4_SRC)/tb/ && \
		for patch in $(X4_PATCHES); do patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(X4_SRC) -i $(CURDIR)/$$patch || exit 1; done && \
		mv $@.new $@; fi

# the eight-lane derivative
include x8/sources.mk
include x8/flow.mk
include x8/checks.mk
include x8/hold.mk
include x8/views.mk

# the eight-lane block's 1.1 GHz grade
include x8_1100/sources.mk
include x8_1100/flow.mk
include x8_1100/checks.mk
include x8_1100/hold.mk
include x8_1100/views.mk
include x8_1100/compare.mk
include x8_1100/sweep.mk
include x8_1100/baseline.mk
