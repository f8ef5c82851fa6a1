# The 1.1 GHz grade against release 2.0 at the ports, bench run for bench run

X8_1100_COMPARE_MK := $(lastword $(MAKEFILE_LIST))

include tools/x8_1100_compare.mk

X8_1100_COMPARE_DIR ?= $(CURDIR)/build/x8_1100-compare
X8_1100_COMPARE_REFERENCE ?= x8/merlin_nlu_x8.json
X8_1100_COMPARE_GRADE ?= x8_1100/merlin_nlu_x8_1100.json
X8_1100_COMPARE_JOBS ?= 4

# Every run goes at both sides' sign-off periods. Both builds always see the same clocks, since the
# number of core cycles that a crossing takes depends on the ratio of the two clocks.
X8_1100_COMPARE_PERIODS ?= 1.0 0.909

# kit cells that the RTL instantiates, and the memory model
FLOW_HOME ?= /opt/orfs/flow
CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
X8_1100_COMPARE_MODELS ?= $(addprefix $(CELL_MODELS)/,asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
	asap7sc7p5t_INVBUF_RVT_TT_201020.v) models/fakeregfile_128x64.v

X8_1100_COMPARE_TRACE := tests/x8_1100/port_trace.sv

compare_description_reference = $(X8_1100_COMPARE_REFERENCE)
compare_description_grade = $(X8_1100_COMPARE_GRADE)

# runs of the longer bench list, so that a run missing on one side shows as a failed run
X8_1100_COMPARE_COUNT := $(shell python3 -c 'import json, sys; \
	print(max(len(json.load(open(name))["bench"]["plusargs"]) for name in sys.argv[1:]))' \
	$(X8_1100_COMPARE_REFERENCE) $(X8_1100_COMPARE_GRADE))
X8_1100_COMPARE_NUMBERS := $(if $(X8_1100_COMPARE_COUNT),$(shell seq -w 1 $(X8_1100_COMPARE_COUNT)))
X8_1100_COMPARE_RUNS := $(foreach period,$(X8_1100_COMPARE_PERIODS),$(foreach number,$(X8_1100_COMPARE_NUMBERS),$(period)/$(number)))
X8_1100_COMPARE_RESULTS := $(foreach run,$(X8_1100_COMPARE_RUNS),$(foreach side,reference grade,$(X8_1100_COMPARE_DIR)/runs/$(run)/$(side).result))

# One bench run of a design description as shell assignments: DESCRIPTION NUMBER
define X8_1100_COMPARE_RUN
import json, shlex, sys
with open(sys.argv[1]) as file:
    design = json.load(file)
bench = design["bench"]
number = int(sys.argv[2])
if number > len(bench["plusargs"]):
    sys.exit(f"{sys.argv[1]} has no bench run {number}")
defines = []
for group in (design.get("defines", []), bench.get("defines", [])):
    if isinstance(group, dict):
        group = [f"{name}={value}" for name, value in group.items()]
    defines += group
values = {
    "top": design["top"],
    "bench_top": bench["top"],
    "defines": " ".join(defines),
    "include_dirs": " ".join(design.get("inc", []) + bench.get("inc", [])),
    "files": " ".join(design["files"] + bench["files"]),
    "plusargs": bench["plusargs"][number - 1],
}
for name, value in values.items():
    print(f"{name}={shlex.quote(value)}")
endef
export X8_1100_COMPARE_RUN

.PHONY: x8-1100-port-compare x8-1100-port-runs x8-1100-port-table

# Release 2.0's RTL runs the grade's bench but for the module name, that is with the clock-ratio correction
# first. X8_1100_COMPARE_BENCH=locked runs it with release 2.0's own bench instead.
X8_1100_COMPARE_BENCH ?= corrected
X8_1100_COMPARE_MOVE_corrected = --move build/x8/src $(X8_1100_SWEEP)/corrected/src
X8_1100_COMPARE_MOVE_locked :=

x8-1100-port-compare: x8-1100-sweep-sources
	test -n "$(X8_1100_COMPARE_NUMBERS)"
	rm -rf $(X8_1100_COMPARE_DIR)/runs
	mkdir -p $(X8_1100_COMPARE_DIR)
	python3 scripts/bench_description.py $(X8_1100_COMPARE_REFERENCE) $(X8_1100_COMPARE_DIR)/reference.json \
		$(X8_1100_COMPARE_MOVE_$(X8_1100_COMPARE_BENCH))
	$(MAKE) -f $(X8_1100_COMPARE_MK) -j $(X8_1100_COMPARE_JOBS) X8_1100_COMPARE_REFERENCE=$(X8_1100_COMPARE_DIR)/reference.json \
		x8-1100-port-runs
	$(MAKE) -f $(X8_1100_COMPARE_MK) X8_1100_COMPARE_REFERENCE=$(X8_1100_COMPARE_DIR)/reference.json x8-1100-port-table

x8-1100-port-runs: $(X8_1100_COMPARE_RESULTS)

# One side of one run: the bench with the trace bound into that side's top. The result file says whether the
# bench passed, and a run that can't start or fails still leaves one, so that every run reaches the table.
$(X8_1100_COMPARE_DIR)/runs/%.result:
	mkdir -p $(@D)
	rm -f $(@:.result=.clk) $(@:.result=.hclk)
	python3 -c "$$X8_1100_COMPARE_RUN" $(compare_description_$(notdir $*)) $(word 2,$(subst /, ,$*)) \
		> $(@:.result=.run) 2> $(@:.result=.log) || { echo "no such run" > $@; exit 0; }
	. $(@:.result=.run); \
	$(call X8_1100_COMPARE_SIM,$$bench_top,PORT_TRACE_TOP=$$top $$defines,$$include_dirs) \
		$(X8_1100_COMPARE_MODELS) $$files $(X8_1100_COMPARE_TRACE) $$plusargs +period_ns=$(firstword $(subst /, ,$*)) \
		+port_trace=$(@:.result=.clk) +fabric_trace=$(@:.result=.hclk) < /dev/null > $(@:.result=.log) 2>&1; \
	code=$$?; \
	if [ $$code -eq 0 ] && grep -q "^BENCH PASS" $(@:.result=.log) && ! grep -q "^BENCH FAIL" $(@:.result=.log); then \
		echo pass > $@; \
	else \
		echo "fail, exit $$code" > $@; \
	fi

# One line a run, from the results in place. A run fails when either bench fails, when a trace is missing or
# empty, or when the traces differ in any cycle. Both descriptions must list the same bench runs.
x8-1100-port-table:
	@status=0; \
	python3 -c 'import json, sys; lists = [json.load(open(name))["bench"]["plusargs"] for name in sys.argv[1:]]; \
		sys.exit(0 if lists[0] == lists[1] else "the two descriptions list different bench runs")' \
		$(X8_1100_COMPARE_REFERENCE) $(X8_1100_COMPARE_GRADE) || status=1; \
	echo "reference $(X8_1100_COMPARE_REFERENCE), grade $(X8_1100_COMPARE_GRADE)"; \
	printf '%-8s %-4s %-24s %8s %8s  %s\n' period run plusargs clk hclk verdict; \
	total=0; equal=0; \
	for run in $(X8_1100_COMPARE_RUNS); do \
		folder=$(X8_1100_COMPARE_DIR)/runs/$$run; \
		total=$$((total + 1)); \
		plusargs=$$(. $$folder/grade.run 2> /dev/null && echo "$$plusargs"); \
		traces=equal; \
		for clock in clk hclk; do \
			if [ ! -s $$folder/reference.$$clock ] || [ ! -s $$folder/grade.$$clock ]; then \
				traces="$$clock trace missing or empty"; \
			elif ! cmp -s $$folder/reference.$$clock $$folder/grade.$$clock; then \
				line=$$(cmp $$folder/reference.$$clock $$folder/grade.$$clock 2>&1 | sed -n 's/.*line \([0-9]*\).*/\1/p'); \
				traces="differ, $$clock from line $$line"; \
			fi; \
		done; \
		benches=""; \
		for side in reference grade; do \
			result=$$(cat $$folder/$$side.result 2> /dev/null || echo "no result"); \
			[ "$$result" = pass ] || benches="$$benches $$side"; \
		done; \
		clk=$$(cat $$folder/grade.clk 2> /dev/null | wc -l); \
		hclk=$$(cat $$folder/grade.hclk 2> /dev/null | wc -l); \
		if [ "$$traces" = equal ] && [ -z "$$benches" ]; then \
			equal=$$((equal + 1)); \
		else \
			status=1; \
		fi; \
		verdict="$$traces$${benches:+, bench failed:}$$benches"; \
		printf '%-8s %-4s %-24s %8s %8s  %s\n' "$${run%%/*} ns" "$${run##*/}" "$$plusargs" $$clk $$hclk "$$verdict"; \
	done; \
	echo "port compare: $$equal of $$total runs equal with both benches passing"; \
	exit $$status
