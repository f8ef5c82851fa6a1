# Equivalence of the placed netlist with the RTL (make equivalence)

EQCHECK ?= eqcheck
EQ_DIR ?= $(CURDIR)/build/eqcheck
EQ_PLACED ?= $(RESULTS)/3_place.odb
EQ_STAGES ?= $(BUILD)/synth/stages

# the slow-corner libraries that synthesis maps to, the memory last
EQ_NLDM := $(realpath $(FLOW_HOME))/platforms/asap7/lib/NLDM
EQ_LIBS := $(foreach vt,L R SL,$(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(EQ_NLDM)/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_2*.lib.gz)) \
	$(EQ_NLDM)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib) $(EQ_NLDM)/fakeregfile_128x64.lib
comma := ,
EQ_LIB_LIST := $(subst ' ','$(comma) ',$(patsubst %,'%',$(EQ_LIBS)))

.PHONY: equivalence equivalence-job

equivalence: place
	$(MAKE) equivalence-job

# One job: EQ_RTL against the layout database EQ_PLACED, with the hints of the synthesis that EQ_STAGES holds.
# eqcheck refuses paths through a symbolic link and inputs in its own folder, so it runs in the
# real path of the job folder with every input one level down.
EQ_RTL ?= $(RTL_FILES)

equivalence-job:
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	cp $(EQ_PLACED) $(EQ_DIR)/in/layout.odb
	cp -r $(EQ_STAGES) $(EQ_DIR)/in/stages
	$(GATESYN) ref --top merlin_nlu $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
		--findings $(EQ_DIR)/in/reference.findings -o $(EQ_DIR)/in/reference.v $(EQ_RTL) > $(EQ_DIR)/reference.log 2>&1 || (tail -20 $(EQ_DIR)/reference.log; false)
	cd $(EQ_DIR) && $(LAYPNR) -exit $(CURDIR)/tools/equivalence/netlist.tcl > netlist.log 2>&1 || (tail -20 netlist.log; false)
	sed "s|@LIBERTY@|$(EQ_LIB_LIST)|" tools/equivalence/placed.yaml > $(EQ_DIR)/job.yaml
	cd $$(realpath $(EQ_DIR)) && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; \
		status=$$?; grep -h "Verdict" eqcheck.out || tail -20 eqcheck.out; exit $$status
