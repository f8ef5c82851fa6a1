# Release 2.0's routed layout timed at the grade's period, endpoints under the limit grouped by unit and kind of path

X8_1100_BASELINE_DIR ?= $(CURDIR)/build/x8_1100-baseline
X8_1100_BASELINE_NETLIST ?= $(X8_RESULTS)/6_final.v
X8_1100_BASELINE_SPEF ?= $(CURDIR)/build/signoff/merlin_nlu_x8/parasitics/SS.spef

# Release 2.0's sign-off setup slack at SS in func mode (run 036), which the 1.0 ns view must repeat.
X8_1100_BASELINE_REFERENCE := 21.1
X8_1100_BASELINE_TOLERANCE := 3.0

# The timing runs on OpenROAD, as sign-off's does, because the layout tool also times the full adders'
# arcs from one output to the other, which sign-off's timer drops.
X8_1100_BASELINE_TIMER = timeout 1800 openroad -no_splash -threads 4 -exit

# Sequential libraries without the condition on the clock gates' falling clock arc, as in x8/hold.mk
X8_1100_BASELINE_SEQ := $(X8_1100_BASELINE_DIR)/liberty
X8_1100_BASELINE_GATE_CONDITION := when : "(ENA) + (!ENA \* SE)";

# views: name, constraints and slack limit in ps
X8_1100_BASELINE_VIEWS := func_909:constraints/x8_1100/func.sdc:0 shift_909:constraints/x8_1100/shift.sdc:0 \
	func_1000:constraints/func.sdc:91

.PHONY: x8-1100-baseline

x8-1100-baseline:
	rm -rf $(X8_1100_BASELINE_DIR)/views $(X8_1100_BASELINE_SEQ)
	mkdir -p $(X8_1100_BASELINE_DIR)/views $(X8_1100_BASELINE_SEQ)
	test -s $(X8_1100_BASELINE_NETLIST)
	test -s $(X8_1100_BASELINE_SPEF)
	md5sum $(X8_1100_BASELINE_NETLIST) $(X8_1100_BASELINE_SPEF) constraints/x8_1100/*.sdc constraints/*.sdc \
		> $(X8_1100_BASELINE_DIR)/views/inputs.md5
	for flavour in LVT RVT SLVT; do \
		file=asap7sc7p5t_SEQ_$${flavour}_SS_nldm_220123.lib; \
		test $$(grep -c '$(X8_1100_BASELINE_GATE_CONDITION)' $(PLATFORM_DIR)/lib/NLDM/$$file) -gt 0 || exit 1; \
		sed '/$(X8_1100_BASELINE_GATE_CONDITION)/d' $(PLATFORM_DIR)/lib/NLDM/$$file > $(X8_1100_BASELINE_SEQ)/$$file; \
	done
	for view in $(X8_1100_BASELINE_VIEWS); do \
		name=$${view%%:*}; rest=$${view#*:}; \
		PLATFORM_DIR=$(PLATFORM_DIR) SLACK_TOP=merlin_nlu_x8 SLACK_NETLIST=$(X8_1100_BASELINE_NETLIST) \
			SLACK_SPEF=$(X8_1100_BASELINE_SPEF) SLACK_SDC=$${rest%%:*} SLACK_LIMIT=$${rest#*:} \
			SLACK_SEQ_DIR=$(X8_1100_BASELINE_SEQ) SLACK_TABLE=$(X8_1100_BASELINE_DIR)/views/$$name.tsv \
			SLACK_PATHS=$(X8_1100_BASELINE_DIR)/views/$${name}_paths.tsv \
			$(X8_1100_BASELINE_TIMER) scripts/slack_groups.tcl > $(X8_1100_BASELINE_DIR)/views/$$name.log 2>&1 || \
			{ grep -h "SLACK GROUPS FAIL" $(X8_1100_BASELINE_DIR)/views/$$name.log || \
				tail -5 $(X8_1100_BASELINE_DIR)/views/$$name.log; exit 1; }; \
		grep -h "^SLACK GROUPS" $(X8_1100_BASELINE_DIR)/views/$$name.log; \
	done
	python3 scripts/slack_groups.py --reference $(X8_1100_BASELINE_REFERENCE) --tolerance $(X8_1100_BASELINE_TOLERANCE) \
		--check $(X8_1100_BASELINE_DIR)/views/func_1000.tsv --count $(X8_1100_BASELINE_DIR)/views/shift_909.tsv \
		$(X8_1100_BASELINE_DIR)/views/func_909.tsv $(X8_1100_BASELINE_DIR)/views/func_1000.tsv \
		> $(X8_1100_BASELINE_DIR)/slack_groups.txt
	head -40 $(X8_1100_BASELINE_DIR)/slack_groups.txt
