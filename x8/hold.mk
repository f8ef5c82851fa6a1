# The derivative's hold slack as the flow's repair saw it against sign-off's, endpoint by endpoint, in build/x8-holdgap

HOLD_GAP_DIR ?= $(CURDIR)/build/x8-holdgap
HOLD_GAP_RESULTS ?= $(X8_RESULTS)
HOLD_GAP_FLOW_DB ?= $(HOLD_GAP_RESULTS)/5_1_grt.odb
HOLD_GAP_FLOW_SDC ?= $(HOLD_GAP_RESULTS)/5_1_grt.sdc
HOLD_GAP_DB ?= $(HOLD_GAP_RESULTS)/6_final.odb
HOLD_GAP_DEF ?= $(HOLD_GAP_RESULTS)/6_final.def
HOLD_GAP_SPEF ?= $(HOLD_GAP_RESULTS)/6_final.spef

# Sign-off's timer drops the full adders' arcs from one output to the other, which the layout tool times, so
# the sign-off view runs on OpenROAD itself, from the DEF. The layout tool's reading of the same extraction
# is kept beside it, to split the gap into timer and parasitics.
HOLD_GAP_TIMER = timeout 1800 openroad -no_splash -threads 4 -exit

# The clock gates' falling clock arc carries a condition that stops the clock at every gate in OpenROAD's
# timer once scan_en is 1, which would leave 4,108 of the 27,528 endpoints timed in shift. Sign-off times
# with that condition taken out, so the sign-off view reads copies of the sequential libraries without it.
HOLD_GAP_SEQ := $(HOLD_GAP_DIR)/liberty
HOLD_GAP_GATE_CONDITION := when : "(ENA) + (!ENA \* SE)";

# one step of scripts/hold_gap.tcl: $(call hold_gap_step,TOOL,TABLE,SETTINGS)
hold_gap_step = PLATFORM_DIR=$(PLATFORM_DIR) GAP_DIR=$(HOLD_GAP_DIR) GAP_TABLE=$(HOLD_GAP_DIR)/$(2).tsv $(3) \
	$(1) scripts/hold_gap.tcl > $(HOLD_GAP_DIR)/$(2).log 2>&1 || \
	{ grep -h "HOLD GAP FAIL" $(HOLD_GAP_DIR)/$(2).log || tail -5 $(HOLD_GAP_DIR)/$(2).log; exit 1; }

.PHONY: x8-hold-gap

x8-hold-gap:
	mkdir -p $(HOLD_GAP_DIR)
	rm -f $(HOLD_GAP_DIR)/*.tsv $(HOLD_GAP_DIR)/hold_gap.txt
	mkdir -p $(HOLD_GAP_SEQ)
	for flavour in LVT RVT SLVT; do \
		file=asap7sc7p5t_SEQ_$${flavour}_FF_nldm_220123.lib; \
		sed '/$(HOLD_GAP_GATE_CONDITION)/d' $(PLATFORM_DIR)/lib/NLDM/$$file > $(HOLD_GAP_SEQ)/$$file; \
		test $$(grep -c '$(HOLD_GAP_GATE_CONDITION)' $(PLATFORM_DIR)/lib/NLDM/$$file) -gt 0; \
	done
	$(call hold_gap_step,$(LAYOUT_SCRIPT),flow_grt,GAP_STEP=estimate GAP_PARASITICS=global_routing \
		GAP_DB=$(HOLD_GAP_FLOW_DB) GAP_SDC=$(HOLD_GAP_FLOW_SDC))
	$(call hold_gap_step,$(LAYOUT_SCRIPT),flow_placement,GAP_STEP=estimate GAP_PARASITICS=placement \
		GAP_DB=$(HOLD_GAP_FLOW_DB) GAP_SDC=$(HOLD_GAP_FLOW_SDC))
	for mode in func shift; do \
		$(call hold_gap_step,$(HOLD_GAP_TIMER),signoff_$$mode,GAP_STEP=extracted GAP_MODE=$$mode \
			GAP_DEF=$(HOLD_GAP_DEF) GAP_SPEF=$(HOLD_GAP_SPEF) GAP_SEQ_DIR=$(HOLD_GAP_SEQ)); \
		$(call hold_gap_step,$(LAYOUT_SCRIPT),layout_$$mode,GAP_STEP=extracted GAP_MODE=$$mode \
			GAP_DB=$(HOLD_GAP_DB) GAP_SPEF=$(HOLD_GAP_SPEF)); \
	done
	$(call hold_gap_step,$(LAYOUT_SCRIPT),compare,GAP_STEP=compare)
	grep "HOLD GAP DONE" $(HOLD_GAP_DIR)/compare.log
