# Own checks beside sign-off, with simulation on poppy and layout databases read by laypnr

POPPY ?= poppy
LAYPNR ?= $(shell command -v laypnr)
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
CELL_MODELS ?= $(PLATFORM_DIR)/verilog/stdcell

CHECKS_FLOW ?= $(CURDIR)/build/flow
CHECKS_RESULTS ?= $(CHECKS_FLOW)/results/asap7/merlin_nlu/base
CHECKS_REPORTS ?= $(CHECKS_FLOW)/reports/asap7/merlin_nlu/base
CHECKS_BUILD ?= $(CURDIR)/build/checks

# the design under test, its top module and the number of scan chains that the four-state bench connects
CHECKS_TOP ?= merlin_nlu
CHECKS_SCAN_CHAINS ?= 24
TOP_DEFINE = +define+TOP_MODULE=$(CHECKS_TOP)

# The latest layout database of the flow, routed once there is one
LAYOUT_STAGES := 6_final 5_route 4_cts 3_place
LAYOUT_DB ?= $(firstword $(wildcard $(LAYOUT_STAGES:%=$(CHECKS_RESULTS)/%.odb)) $(CHECKS_RESULTS)/3_place.odb)

POPPY_SIM = timeout 1200 $(POPPY) sim --seed 1 --threads 4
LAYPNR_RUN = timeout 1800 $(LAYPNR) -threads 4 -exit

.PHONY: checks full-scan sync-pairs scan-shift xprop clock-report vt-share netlist-benches layout-netlist FORCE_CHECKS

# every check on the latest layout, the four-state run on the RTL and on the layout netlist, and the
# extra benches on both netlists
checks: full-scan sync-pairs scan-shift xprop clock-report vt-share netlist-benches
	$(MAKE) xprop XPROP_NETLIST=$(LAYOUT_NETLIST)

# netlist of the layout database
LAYOUT_NETLIST := $(CHECKS_BUILD)/layout/$(CHECKS_TOP).v

layout-netlist: $(LAYOUT_NETLIST)

$(LAYOUT_NETLIST): FORCE_CHECKS
	mkdir -p $(@D)
	test -f $(LAYOUT_DB)
	printf 'read_db %s\nwrite_verilog %s\n' $(LAYOUT_DB) $@.tmp > $(@D)/write_verilog.tcl
	$(LAYPNR_RUN) $(@D)/write_verilog.tcl > $(@D)/write_verilog.log 2>&1 || (tail -20 $(@D)/write_verilog.log; false)
	mv $@.tmp $@
	echo "$(LAYOUT_DB)" > $(@D)/source.txt

# kit cell models for every threshold flavour
CELL_LIST := $(CHECKS_BUILD)/cells/cells.f

$(CELL_LIST): scripts/cell_models.py
	python3 scripts/cell_models.py --kit $(CELL_MODELS) --out $(@D)

# The chain description of the layout database: every chain traced from its scan_in pin, in shift order,
# with each flop's inversions. It is one of the hand-off views as well.
SCAN_CHAINS ?= $(CHECKS_BUILD)/scan/chains/$(CHECKS_TOP)_scan_chains.txt

$(SCAN_CHAINS): FORCE_CHECKS
	mkdir -p $(@D)
	test -f $(LAYOUT_DB)
	CHAINS_DB=$(LAYOUT_DB) CHAINS_FILE=$@.tmp $(LAYPNR_RUN) scripts/scan_chains.tcl > $(@D)/scan_chains.log 2>&1 || \
		(tail -5 $(@D)/scan_chains.log; false)
	mv $@.tmp $@

# Every synchronizer's first stage on a chain is directly followed by its own second stage
SYNC_PAIRS_REPORT := $(CHECKS_BUILD)/scan/sync_pairs.txt

sync-pairs: $(LAYOUT_NETLIST) $(SCAN_CHAINS)
	mkdir -p $(dir $(SYNC_PAIRS_REPORT))
	python3 scripts/check_sync_pairs.py --netlist $(LAYOUT_NETLIST) --chains $(SCAN_CHAINS) --report $(SYNC_PAIRS_REPORT)
	tail -1 $(SYNC_PAIRS_REPORT)

# Full scan: every flop of the layout netlist on a chain of the description, but unused spare flops and
# the reset synchronizers. FULL_SCAN_MISS names flops that are known to be off the chains, and the check
# must then fail on exactly those. FULL_SCAN_OPTIONS go to the check as they are.
FULL_SCAN_MISS ?=
FULL_SCAN_OPTIONS ?=
FULL_SCAN_REPORT := $(CHECKS_BUILD)/scan/full_scan.txt

full-scan: $(LAYOUT_NETLIST) $(SCAN_CHAINS)
	mkdir -p $(dir $(FULL_SCAN_REPORT))
ifeq ($(strip $(FULL_SCAN_MISS)),)
	python3 scripts/check_full_scan.py --netlist $(LAYOUT_NETLIST) --chains $(SCAN_CHAINS) --report $(FULL_SCAN_REPORT) \
		$(FULL_SCAN_OPTIONS)
else
	! python3 scripts/check_full_scan.py --netlist $(LAYOUT_NETLIST) --chains $(SCAN_CHAINS) --report $(FULL_SCAN_REPORT) \
		$(FULL_SCAN_OPTIONS)
	sed -n 's/^FAIL \([^ ]*\) .* is on no chain$$/\1/p' $(FULL_SCAN_REPORT) | sort > $(FULL_SCAN_REPORT).missed
	echo $(FULL_SCAN_MISS) | tr ' ' '\n' | sort | cmp - $(FULL_SCAN_REPORT).missed
	test $$(grep -c "^FAIL" $(FULL_SCAN_REPORT)) -eq $(words $(FULL_SCAN_MISS))
	echo "full scan: the known misses, and only those: $(FULL_SCAN_MISS)"
endif

# Scan shift through every chain of the layout netlist. With SCAN_PROBE_NET, the flop whose QN pin drives
# that net is also loaded with 1 and 0 through its chain, and it must stand on one.
SCAN_NETLIST ?= $(LAYOUT_NETLIST)
SCAN_DIR := $(CHECKS_BUILD)/scan
SCAN_PROBE_NET ?=

# A chain description given by the caller is taken as it is. The layout database's own is written first.
SCAN_CHAINS_TARGET = $(if $(filter file,$(origin SCAN_CHAINS)),$(SCAN_CHAINS))

scan-shift: $(SCAN_NETLIST) $(CELL_LIST) $(SCAN_CHAINS_TARGET)
	mkdir -p $(SCAN_DIR)
	python3 scripts/scan_shift.py --chains $(SCAN_CHAINS) --netlist $(SCAN_NETLIST) --out $(SCAN_DIR) \
		$(if $(strip $(SCAN_PROBE_NET)),--probe-qn-net $(strip $(SCAN_PROBE_NET)))
	$(POPPY_SIM) -nospecify -f $(CELL_LIST) models/fakeregfile_128x64.v $(SCAN_NETLIST) tests/scan/scan_shift_tb.sv \
		+incdir+$(SCAN_DIR) $(TOP_DEFINE) --top scan_shift_tb > $(SCAN_DIR)/scan_shift.log 2>&1 || (grep -v "^pass" $(SCAN_DIR)/scan_shift.log | tail -30; false)
	grep "^SCAN SHIFT PASS" $(SCAN_DIR)/scan_shift.log

# Capture of the ERROR.TABLE flop, named by SCAN_PROBE_NET, with the state of the fabric clock's chains made
# in functional mode: a refused and an accepted gamma write, an idle bus and a clear of the flag
SCAN_CAPTURE_DIR := $(CHECKS_BUILD)/scan/capture

.PHONY: scan-capture

scan-capture: $(SCAN_NETLIST) $(CELL_LIST) $(SCAN_CHAINS_TARGET)
	test -n "$(strip $(SCAN_PROBE_NET))" || (echo "scan-capture needs SCAN_PROBE_NET, the net on the TABLE flop's QN pin"; false)
	mkdir -p $(SCAN_CAPTURE_DIR)
	python3 scripts/scan_shift.py --chains $(SCAN_CHAINS) --netlist $(SCAN_NETLIST) --out $(SCAN_CAPTURE_DIR) \
		--probe-qn-net $(strip $(SCAN_PROBE_NET))
	$(POPPY_SIM) -nospecify -f $(CELL_LIST) models/fakeregfile_128x64.v $(SCAN_NETLIST) tests/scan/scan_capture_tb.sv \
		+incdir+$(SCAN_CAPTURE_DIR) $(TOP_DEFINE) --top scan_capture_tb > $(SCAN_CAPTURE_DIR)/scan_capture.log 2>&1 || \
		(grep -v "^pass" $(SCAN_CAPTURE_DIR)/scan_capture.log | tail -30; false)
	grep "^SCAN CAPTURE PASS" $(SCAN_CAPTURE_DIR)/scan_capture.log

# Four-state runs of the RTL, or of a netlist named by XPROP_NETLIST: one with
# ahb_hready from an interconnect and one with it tied to ahb_hreadyout
XPROP_NETLIST ?=
XPROP_RTL ?= $(RTL_FILES)
# kit cell models that the RTL instantiates, in the RTL runs
XPROP_CELLS ?= $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v
XPROP_DIR := $(CHECKS_BUILD)/xprop
XPROP_PARAMETERS_lone := -G LONE_SLAVE=1

ifeq ($(XPROP_NETLIST),)
XPROP_NAME := rtl
XPROP_SOURCES = $(XPROP_CELLS) models/fakeregfile_128x64.v $(XPROP_RTL)
XPROP_NEEDS :=
else
XPROP_NAME := netlist
XPROP_SOURCES = -nospecify -f $(CELL_LIST) models/fakeregfile_128x64.v $(XPROP_NETLIST)
XPROP_NEEDS = $(CELL_LIST)
endif

.PHONY: xprop-bus xprop-lone

xprop: xprop-bus xprop-lone

xprop-bus xprop-lone: xprop-%: $(XPROP_NEEDS)
	mkdir -p $(XPROP_DIR)
	test -n "$(strip $(XPROP_RTL))"
	test -z "$(XPROP_NETLIST)" || test -f $(XPROP_NETLIST)
	$(POPPY_SIM) $(XPROP_SOURCES) tests/xprop/merlin_nlu_xprop_tb.sv --top merlin_nlu_xprop_tb $(XPROP_PARAMETERS_$*) \
		$(TOP_DEFINE) -G SCAN_CHAINS=$(CHECKS_SCAN_CHAINS) \
		> $(XPROP_DIR)/$(XPROP_NAME)_$*.log 2>&1 || (head -40 $(XPROP_DIR)/$(XPROP_NAME)_$*.log; false)
	grep "^XPROP PASS" $(XPROP_DIR)/$(XPROP_NAME)_$*.log

# clock tree at every corner and mode, with the routed parasitics once they exist
CLOCK_DB ?= $(LAYOUT_DB)
CLOCK_SPEF ?= $(if $(filter %/6_final.odb,$(CLOCK_DB)),$(wildcard $(CHECKS_RESULTS)/6_final.spef))
CLOCK_DIR := $(CHECKS_BUILD)/clock

clock-report:
	mkdir -p $(CLOCK_DIR)
	test -f $(CLOCK_DB)
	CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_REPORT=$(CLOCK_DIR)/clock_report.txt PLATFORM_DIR=$(PLATFORM_DIR) \
		$(LAYPNR_RUN) scripts/clock_report.tcl > $(CLOCK_DIR)/clock_report.log 2>&1 || \
		(grep -s "^FAIL" $(CLOCK_DIR)/clock_report.txt | head -30; tail -5 $(CLOCK_DIR)/clock_report.log; false)
	grep "^CLOCK TREE PASS" $(CLOCK_DIR)/clock_report.txt

# SLVT share of the layout netlist, or of the netlist or DEF named by VT_DESIGN
VT_DESIGN ?= $(LAYOUT_NETLIST)

vt-share: $(VT_DESIGN)
	python3 scripts/vt_share.py $(VT_DESIGN)

# Extra benches of the sign-off configuration, every run of each, on the synthesized and the layout netlist
SYNTH_NETLIST ?= $(CHECKS_FLOW)/synth/merlin_nlu.v
EXTRA_BENCH_CONFIG ?= signoff/merlin_nlu.toml
NETBENCH_DIR := $(CHECKS_BUILD)/netbench
NETBENCH_PERIOD_NS ?= 1.0
NETBENCH_NETLIST_synth = $(SYNTH_NETLIST)
NETBENCH_NETLIST_layout = $(LAYOUT_NETLIST)

# One line a run: bench number, top, files and plusargs, separated by tabs. Each bench's defines, a list of
# NAME=VALUE or a table, go to benchNUMBER.defines in the folder given second, as the simulator's options.
define EXTRA_BENCH_RUNS
import sys, tomllib
with open(sys.argv[1], "rb") as config:
    benches = tomllib.load(config).get("extra_bench", [])
if not benches:
    sys.exit(f"no extra bench in {sys.argv[1]}")
for number, bench in enumerate(benches, 1):
    defines = bench.get("defines", [])
    if isinstance(defines, dict):
        defines = [f"{name}={value}" for name, value in defines.items()]
    with open(f"{sys.argv[2]}/bench{number}.defines", "w") as listing:
        listing.write(" ".join(f"+define+{define}" for define in defines) + "\n")
    for plusargs in bench.get("plusargs", [""]):
        print(number, bench["top"], " ".join(bench["files"]), plusargs, sep="\t")
endef
export EXTRA_BENCH_RUNS

.PHONY: netlist-benches-synth netlist-benches-layout

netlist-benches: netlist-benches-synth netlist-benches-layout

netlist-benches-layout: $(LAYOUT_NETLIST)

# The simulator drops a bind whose target module is absent with only a warning, and shows the first three.
# So each bind target is counted in the netlist first. One that is missing is accepted only as an RTL module
# that synthesis flattened, and every run must show exactly that many dropped binds.
netlist-benches-synth netlist-benches-layout: netlist-benches-%: $(CELL_LIST)
	rm -rf $(NETBENCH_DIR)/$*
	mkdir -p $(NETBENCH_DIR)/$*
	test -f $(NETBENCH_NETLIST_$*)
	test -n "$(strip $(RTL_FILES))"
	python3 -c "$$EXTRA_BENCH_RUNS" $(EXTRA_BENCH_CONFIG) $(NETBENCH_DIR)/$* > $(NETBENCH_DIR)/$*/runs.txt

	@status=0; \
	for number in $$(cut -f1 $(NETBENCH_DIR)/$*/runs.txt | uniq); do \
		files=$$(awk -F '\t' -v number=$$number '$$1 == number { print $$3; exit }' $(NETBENCH_DIR)/$*/runs.txt); \
		touch $(NETBENCH_DIR)/$*/bench$$number.dropped; \
		for target in $$(sed -n 's/^ *bind  *\([A-Za-z_][A-Za-z0-9_$$]*\) .*/\1/p' $$files); do \
			count=$$(grep -c "^ *$$target " $(NETBENCH_NETLIST_$*)); \
			if [ $$count -gt 0 ]; then \
				echo "$* bench $$number: bind to $$target on $$count instances"; \
			elif grep -q "^module $$target\b" $(RTL_FILES); then \
				echo "$* bench $$number: bind to $$target not run, RTL module flattened by synthesis"; \
				echo $$target >> $(NETBENCH_DIR)/$*/bench$$number.dropped; \
			else \
				echo "$* bench $$number: bind to $$target has no instance in $(NETBENCH_NETLIST_$*)"; \
				status=1; \
			fi; \
		done; \
	done; \
	exit $$status

	@status=0; \
	while IFS="$$(printf '\t')" read -r number top files plusargs; do \
		name=$$(printf 'bench%s_%s' $$number "$$plusargs" | tr -cs 'A-Za-z0-9' '_'); \
		log=$(NETBENCH_DIR)/$*/$$name.log; \
		defines=$$(cat $(NETBENCH_DIR)/$*/bench$$number.defines); \
		start=$$(date +%s); \
		$(POPPY_SIM) -nospecify -f $(CELL_LIST) models/fakeregfile_128x64.v $(NETBENCH_NETLIST_$*) $$files --top $$top \
			$$defines $$plusargs +period_ns=$(NETBENCH_PERIOD_NS) < /dev/null > $$log 2>&1; \
		code=$$?; \
		seconds=$$(( $$(date +%s) - start )); \
		dropped=$$(sed -n -e 's/.*the target of this bind does not exist.*/1/p' \
			-e 's/^poppy: warning: \([0-9]*\) more like \[row 1023\].*/\1/p' $$log | awk '{ sum += $$1 } END { print sum + 0 }'); \
		expected=$$(grep -c "" $(NETBENCH_DIR)/$*/bench$$number.dropped); \
		if [ $$code -eq 0 ] && [ $$dropped -eq $$expected ] && grep -q "^BENCH PASS" $$log; then \
			echo "$* bench $$number $$plusargs: PASS in $$seconds s"; \
		else \
			echo "$* bench $$number $$plusargs: FAIL in $$seconds s (exit $$code, $$dropped binds dropped, $$expected expected), $$log"; \
			grep -m 3 "^ERROR\|^BENCH FAIL\|error:" $$log; \
			status=1; \
		fi; \
	done < $(NETBENCH_DIR)/$*/runs.txt; \
	exit $$status

FORCE_CHECKS:
