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

# The latest layout database of the flow, routed once there is one
LAYOUT_STAGES := 6_final 5_route 4_cts 3_place
LAYOUT_DB ?= $(firstword $(wildcard $(LAYOUT_STAGES:%=$(CHECKS_RESULTS)/%.odb)) $(CHECKS_RESULTS)/3_place.odb)

POPPY_SIM = timeout 1200 $(POPPY) sim --seed 1 --threads 4
LAYPNR_RUN = timeout 1800 $(LAYPNR) -threads 4 -exit

.PHONY: checks scan-shift xprop clock-report vt-share layout-netlist FORCE_CHECKS

# every check on the latest layout, the four-state run on the RTL and on the layout netlist
checks: scan-shift xprop clock-report vt-share
	$(MAKE) xprop XPROP_NETLIST=$(LAYOUT_NETLIST)

# netlist of the layout database
LAYOUT_NETLIST := $(CHECKS_BUILD)/layout/merlin_nlu.v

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

# scan shift through every chain of the layout netlist
SCAN_CHAINS ?= $(CHECKS_REPORTS)/scan_chains.txt
SCAN_NETLIST ?= $(LAYOUT_NETLIST)
SCAN_DIR := $(CHECKS_BUILD)/scan

scan-shift: $(SCAN_NETLIST) $(CELL_LIST)
	mkdir -p $(SCAN_DIR)
	python3 scripts/scan_shift.py --chains $(SCAN_CHAINS) --netlist $(SCAN_NETLIST) --out $(SCAN_DIR)
	$(POPPY_SIM) -nospecify -f $(CELL_LIST) models/fakeregfile_128x64.v $(SCAN_NETLIST) tests/scan/scan_shift_tb.sv \
		+incdir+$(SCAN_DIR) --top scan_shift_tb > $(SCAN_DIR)/scan_shift.log 2>&1 || (grep -v "^pass" $(SCAN_DIR)/scan_shift.log | tail -30; false)
	grep "^SCAN SHIFT PASS" $(SCAN_DIR)/scan_shift.log

# Four-state runs of the RTL, or of a netlist named by XPROP_NETLIST: one with
# ahb_hready from an interconnect and one with it tied to ahb_hreadyout
XPROP_NETLIST ?=
XPROP_RTL ?= $(RTL_FILES)
XPROP_DIR := $(CHECKS_BUILD)/xprop
XPROP_PARAMETERS_lone := -G LONE_SLAVE=1

ifeq ($(XPROP_NETLIST),)
XPROP_NAME := rtl
XPROP_SOURCES = $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v models/fakeregfile_128x64.v $(XPROP_RTL)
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

FORCE_CHECKS:
