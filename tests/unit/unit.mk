# Unit benches of the arithmetic units, run in Verilator

UNIT_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
UNIT_ROOT := $(abspath $(UNIT_DIR)/../..)
UNIT_RTL := $(UNIT_ROOT)/rtl

UNIT_BUILD ?= $(UNIT_ROOT)/build/unit
UNIT_SEED ?= 1
UNIT_COUNT ?= 200
UNIT_JOBS ?= 1
VERILATOR ?= verilator
PYTHON ?= python3

# The clock gate wrapper instantiates a kit cell, so the benches need its model.
FLOW_HOME ?= /opt/orfs/flow
UNIT_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

UNIT_PACKAGES := $(UNIT_RTL)/nlu_pkg.sv $(UNIT_RTL)/nlu_tables_pkg.sv $(UNIT_RTL)/nlu_clock_gate.sv $(UNIT_CELLS)
UNIT_COMPILE := $(VERILATOR) --binary --timing -Wno-fatal --build-jobs $(UNIT_JOBS)
UNIT_RUN := +verilator+rand+reset+2 +verilator+seed+$(UNIT_SEED)
UNIT_VECTORS := $(UNIT_BUILD)/vectors/seed_$(UNIT_SEED)_count_$(UNIT_COUNT)

UNIT_LANES := gelu exp prob norm

# tree settings as WIDTH_LEAVES_LEVELS-PER-STAGE_SIGNED
UNIT_TREES := 16_8_1_1 16_8_2_0 16_8_3_1 16_4_1_0 16_4_2_1 16_4_3_1 17_5_2_1 16_1_3_1 16_8_4_1

UNIT_MODULES := nlu_gelu_lane nlu_exp_lane nlu_prob_lane nlu_norm_lane nlu_scalar nlu_max_tree nlu_add_tree

# lanes whose eight-lane settings differ, and those settings
UNIT_LANES_X8 := gelu exp norm

.PHONY: unit unit-lint unit-scalar unit-scalar-x8 $(UNIT_LANES:%=unit-%) $(UNIT_LANES_X8:%=unit-%-x8) $(UNIT_TREES:%=unit-tree-%)

unit: $(UNIT_LANES:%=unit-%) $(UNIT_LANES_X8:%=unit-%-x8) unit-scalar unit-scalar-x8 $(UNIT_TREES:%=unit-tree-%)

$(UNIT_VECTORS)/done: $(UNIT_DIR)/gen_vectors.py $(UNIT_ROOT)/model/nlu_model.py $(UNIT_ROOT)/model/nlu_tables.py
	$(PYTHON) $(UNIT_DIR)/gen_vectors.py --seed $(UNIT_SEED) --count $(UNIT_COUNT) $(UNIT_VECTORS)
	touch $@

$(UNIT_LANES:%=unit-%): unit-%: $(UNIT_VECTORS)/done
	$(UNIT_COMPILE) --top-module tb_$*_lane -Mdir $(UNIT_BUILD)/$* -o tb $(UNIT_PACKAGES) $(UNIT_RTL)/nlu_$*_lane.sv $(UNIT_DIR)/tb_$*_lane.sv
	$(UNIT_BUILD)/$*/tb $(UNIT_RUN) +vectors=$(UNIT_VECTORS)/$*.vec

$(UNIT_LANES_X8:%=unit-%-x8): UNIT_X8_SETTINGS := -GCONFIG_COPY=1

$(UNIT_LANES_X8:%=unit-%-x8): unit-%-x8: $(UNIT_VECTORS)/done
	$(UNIT_COMPILE) --top-module tb_$*_lane $(UNIT_X8_SETTINGS) -Mdir $(UNIT_BUILD)/$*_x8 -o tb $(UNIT_PACKAGES) $(UNIT_RTL)/nlu_$*_lane.sv $(UNIT_DIR)/tb_$*_lane.sv
	$(UNIT_BUILD)/$*_x8/tb $(UNIT_RUN) +vectors=$(UNIT_VECTORS)/$*.vec

unit-scalar: $(UNIT_VECTORS)/done
	$(UNIT_COMPILE) --top-module tb_scalar -Mdir $(UNIT_BUILD)/scalar -o tb $(UNIT_PACKAGES) $(UNIT_RTL)/nlu_scalar.sv $(UNIT_DIR)/tb_scalar.sv
	$(UNIT_BUILD)/scalar/tb $(UNIT_RUN) +vectors=$(UNIT_VECTORS)/scalar.vec

# the scalar unit with the eight-lane operand and result stages
unit-scalar-x8: $(UNIT_VECTORS)/done
	$(UNIT_COMPILE) --top-module tb_scalar -GEXTRA_STAGES=1 -Mdir $(UNIT_BUILD)/scalar_x8 -o tb $(UNIT_PACKAGES) $(UNIT_RTL)/nlu_scalar.sv $(UNIT_DIR)/tb_scalar.sv
	$(UNIT_BUILD)/scalar_x8/tb $(UNIT_RUN) +vectors=$(UNIT_VECTORS)/scalar.vec

$(UNIT_TREES:%=unit-tree-%): unit-tree-%:
	$(UNIT_COMPILE) --top-module tb_trees $(addprefix -G,$(join WIDTH= LEAVES= LEVELS_PER_STAGE= SIGNED=,$(subst _, ,$*))) \
	  -Mdir $(UNIT_BUILD)/tree_$* -o tb $(UNIT_PACKAGES) $(UNIT_RTL)/nlu_max_tree.sv $(UNIT_RTL)/nlu_add_tree.sv $(UNIT_DIR)/tb_trees.sv
	$(UNIT_BUILD)/tree_$*/tb $(UNIT_RUN)

# The kit's cell model carries a timescale and specify blocks, which are the
# only reasons for the two warnings turned off here.
unit-lint:
	$(PYTHON) $(UNIT_ROOT)/model/gen_tables.py --check
	for module in $(UNIT_MODULES); do \
	  $(VERILATOR) --lint-only -Wall -Wno-SPECIFYIGN -Wno-TIMESCALEMOD --top-module $$module \
	    $(UNIT_DIR)/lint.vlt $(UNIT_PACKAGES) $(UNIT_RTL)/$$module.sv || exit 1; \
	done
	for setting in nlu_scalar:EXTRA_STAGES nlu_gelu_lane:CONFIG_COPY nlu_exp_lane:CONFIG_COPY nlu_norm_lane:CONFIG_COPY; do \
	  $(VERILATOR) --lint-only -Wall -Wno-SPECIFYIGN -Wno-TIMESCALEMOD --top-module $${setting%%:*} -G$${setting#*:}=1 \
	    $(UNIT_DIR)/lint.vlt $(UNIT_PACKAGES) $(UNIT_RTL)/$${setting%%:*}.sv || exit 1; \
	done
