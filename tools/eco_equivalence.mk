# Equivalence of the metal-only ECOs on release 1.2's database, with eco/eco1.mk and eco/eco2.mk

.PHONY: eco1-equivalence eco2-equivalence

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
