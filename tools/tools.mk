# Tool commands for the top Makefile: synthesis by gatesyn, place and route by laypnr

GATESYN ?= gatesyn
LAYPNR ?= $(shell command -v laypnr)

# synthesis: tools/synth.tcl OUTPUT_FOLDER RTL_FILES
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_CMD = $(GATESYN) $(SYNTH_SCRIPT)

# The flow's OpenROAD steps run on laypnr, which takes the same commands and scripts.
FLOW_TOOL_VARS = OPENROAD_EXE=$(LAYPNR)

# a Tcl script of OpenROAD commands on the layout tool, four threads, half an hour at most: $(LAYOUT_SCRIPT) FILE
LAYOUT_SCRIPT = timeout 1800 $(LAYPNR) -threads 4 -exit

# a stage's database as DEF: ODB_FILE=... DEF_FILE=... $(WRITE_DEF_CMD)
WRITE_DEF_CMD = $(LAYPNR) -exit $(FLOW_HOME)/scripts/write_def.tcl

# every tool that the build and CI call, found on the path
.PHONY: tools-check
tools-check:
	@for tool in gatesyn laypnr poppy eqcheck; do command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; done
