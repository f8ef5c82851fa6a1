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

.PHONY: equivalence equivalence-job eco1-equivalence eco2-equivalence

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

# ECO 1 in two proofs, since the routed netlist comes from release 1.2's synthesis and the hints of neither
# synthesis lead the search from the patched RTL to it: the patched RTL against its own synthesized netlist,
# with that synthesis's hints, then that netlist against the routed ECO netlist. Each job has its own folder.
EQ_ECO1 := $(CURDIR)/build/eqcheck-eco1

eco1-equivalence: eco1
	rm -rf $(EQ_ECO1)
	mkdir -p $(EQ_ECO1)/rtl/in $(EQ_ECO1)/layout/in
	$(GATESYN) ref --top merlin_nlu $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
		--findings $(EQ_ECO1)/rtl/in/reference.findings -o $(EQ_ECO1)/rtl/in/reference.v $(ECO1_RTL) \
		> $(EQ_ECO1)/reference.log 2>&1 || (tail -20 $(EQ_ECO1)/reference.log; false)
	cp $(ECO1_NETLIST) $(EQ_ECO1)/rtl/in/synth_full.v
	cd $(EQ_ECO1)/rtl && $(LAYPNR) -exit $(CURDIR)/tools/equivalence/synth_netlist.tcl > netlist.log 2>&1 || (tail -20 netlist.log; false)
	cp -r $(ECO1)/synth/stages $(EQ_ECO1)/rtl/in/stages
	sed "s|@LIBERTY@|$(EQ_LIB_LIST)|" tools/equivalence/synthesized.yaml > $(EQ_ECO1)/rtl/job.yaml
	cp $(EQ_ECO1)/rtl/in/synth.v $(EQ_ECO1)/rtl/in/reference.v.boxes $(EQ_ECO1)/layout/in/
	cp -r $(ECO1)/synth/stages $(EQ_ECO1)/layout/in/stages
	cp $(ECO1_RESULTS)/6_final.odb $(EQ_ECO1)/layout/in/layout.odb
	cd $(EQ_ECO1)/layout && $(LAYPNR) -exit $(CURDIR)/tools/equivalence/netlist.tcl > netlist.log 2>&1 || (tail -20 netlist.log; false)
	sed "s|@LIBERTY@|$(EQ_LIB_LIST)|" tools/equivalence/netlists.yaml > $(EQ_ECO1)/layout/job.yaml
	status=0; for job in rtl layout; do \
		(cd $$(realpath $(EQ_ECO1)/$$job) && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1) || status=1; \
		echo "$$job: $$(grep -h "Verdict" $(EQ_ECO1)/$$job/eqcheck.out || tail -5 $(EQ_ECO1)/$$job/eqcheck.out)"; \
	done; exit $$status

# ECO 2 against ECO 1 with scan_en low: both routed netlists without their scan outputs, with the memory
# boxes of a reference of ECO 1's RTL and the hints of ECO 1's synthesis, whose registers both keep
EQ_ECO2 := $(CURDIR)/build/eqcheck-eco2

eco2-equivalence: eco2
	rm -rf $(EQ_ECO2)
	mkdir -p $(EQ_ECO2)/release/in $(EQ_ECO2)/change/in $(EQ_ECO2)/job/in
	$(GATESYN) ref --top merlin_nlu $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
		--findings $(EQ_ECO2)/job/in/reference.findings -o $(EQ_ECO2)/job/in/reference.v $(ECO1_RTL) \
		> $(EQ_ECO2)/reference.log 2>&1 || (tail -20 $(EQ_ECO2)/reference.log; false)
	cp $(ECO1_RESULTS)/6_final.odb $(EQ_ECO2)/release/in/layout.odb
	cp $(ECO2_RESULTS)/6_final.odb $(EQ_ECO2)/change/in/layout.odb
	for side in release change; do \
		(cd $(EQ_ECO2)/$$side && $(LAYPNR) -exit $(CURDIR)/tools/equivalence/netlist.tcl > netlist.log 2>&1) || \
			{ tail -20 $(EQ_ECO2)/$$side/netlist.log; exit 1; }; \
		cp $(EQ_ECO2)/$$side/in/merlin_nlu_placed.v $(EQ_ECO2)/job/in/$$side.v; \
	done
	cp -r $(ECO1)/synth/stages $(EQ_ECO2)/job/in/stages
	sed "s|@LIBERTY@|$(EQ_LIB_LIST)|" tools/equivalence/layouts.yaml > $(EQ_ECO2)/job/job.yaml
	cd $$(realpath $(EQ_ECO2)/job) && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; \
		status=$$?; grep -h "Verdict" eqcheck.out || tail -20 eqcheck.out; exit $$status
