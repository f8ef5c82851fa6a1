# Tool commands of the 1.1 GHz grade, included by x8_1100/flow.mk

# synthesis: the same script and settings with the grade's top and constraints
X8_1100_SYNTH_CMD = SYNTH_TOP=merlin_nlu_x8_1100 SYNTH_SDC=constraints/x8_1100/implement.sdc $(SYNTH_CMD)

# Equivalence of the grade's placed netlist with its RTL, as tools/equivalence.mk does for the 4-lane
# block: eqcheck in the real path of the job folder, every input one level down.
X8_1100_EQ_DIR ?= $(CURDIR)/build/x8_1100/eqcheck
X8_1100_EQ_RTL ?= $(X8_1100_RTL)

.PHONY: x8-1100-equivalence x8-1100-equivalence-job

x8-1100-equivalence: x8-1100-place
	$(MAKE) x8-1100-equivalence-job

x8-1100-equivalence-job:
	rm -rf $(X8_1100_EQ_DIR)
	mkdir -p $(X8_1100_EQ_DIR)/in
	cp $(X8_1100_RESULTS)/3_place.odb $(X8_1100_EQ_DIR)/in/layout.odb
	cp -r $(X8_1100)/synth/stages $(X8_1100_EQ_DIR)/in/stages
	$(GATESYN) ref --top merlin_nlu_x8_1100 $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
		--findings $(X8_1100_EQ_DIR)/in/reference.findings -o $(X8_1100_EQ_DIR)/in/reference.v $(X8_1100_EQ_RTL) \
		> $(X8_1100_EQ_DIR)/reference.log 2>&1 || (tail -20 $(X8_1100_EQ_DIR)/reference.log; false)
	cd $(X8_1100_EQ_DIR) && $(LAYPNR) -exit $(CURDIR)/tools/equivalence/netlist.tcl > netlist.log 2>&1 || (tail -20 netlist.log; false)
	sed -e "s|@LIBERTY@|$(EQ_LIB_LIST)|" -e "s|_top: 'merlin_nlu'|_top: 'merlin_nlu_x8_1100'|" tools/equivalence/placed.yaml > $(X8_1100_EQ_DIR)/job.yaml
	cd $$(realpath $(X8_1100_EQ_DIR)) && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; \
		status=$$?; grep -h "Verdict" eqcheck.out || tail -20 eqcheck.out; exit $$status

# Global routing of the grade must end with no gcell edge over its adjusted capacity on any layer,
# after the first route and after each repair's incremental route, before detailed routing starts: the
# final congestion table reads 0 on every layer and in total, and no later route reports an edge over.
X8_1100_GRT_LOG = $(X8_1100_LOGS)/5_1_grt.log

.PHONY: x8-1100-grt-check

x8-1100-grt-check:
	test -s $(X8_1100_GRT_LOG)
	awk '/GRT-0096/ { table = 1; next } table && /^(M[0-9]+|Total) / { rows++; if ($$NF != 0) bad = bad " " $$1 } \
		table && /^Total / { table = 0 } \
		END { if (rows < 8) { print "no final congestion table in $(X8_1100_GRT_LOG)"; exit 1 } \
			if (bad != "") { print "gcell edges over capacity on" bad; exit 1 } }' $(X8_1100_GRT_LOG)
	! grep "GRT-9010" $(X8_1100_GRT_LOG)
	@echo "global routing: 0 gcell edges over capacity on M1 to M7"
