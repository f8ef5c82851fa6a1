# Unit benches of the fabric side: AHB slave, configuration crossing,
# gamma and beta memories and the wrappers. Run from the repository top:
#   make -f tests/unit/fabric/fabric.mk unit-fabric

FABRIC_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FABRIC_ROOT := $(abspath $(FABRIC_DIR)/../../..)
FABRIC_BUILD ?= $(CURDIR)/build/unit-fabric
FLOW_HOME ?= /opt/orfs/flow
FABRIC_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
FABRIC_SEEDS ?= 1 2 3

FABRIC_RTL := $(addprefix $(FABRIC_ROOT)/rtl/,nlu_pkg.sv nlu_sync.sv nlu_reset_sync.sv nlu_clock_gate.sv \
  nlu_sram_1r1w.sv nlu_gamma_beta.sv nlu_ahb_regs.sv nlu_config_sync.sv) \
  $(FABRIC_ROOT)/models/fakeregfile_128x64.v

FABRIC_VERILATOR := verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-SPECIFYIGN \
  -Wno-TIMESCALEMOD -Wno-INITIALDLY -Wno-ZERODLY -x-initial unique -x-assign unique $(FABRIC_DIR)/lint.vlt

# clock periods in ps, core then fabric: the product's, odd ratios both ways
FABRIC_CLOCKS := 1000:2500 1000:2300 1130:2500 1000:1370 2500:1000 1700:2900

.PHONY: unit-fabric unit-fabric-lint unit-fabric-sram unit-fabric-top

unit-fabric: unit-fabric-lint unit-fabric-sram unit-fabric-top

unit-fabric-lint:
	verilator --lint-only -Wall --timescale 1ns/1ps $(FABRIC_DIR)/lint.vlt $(FABRIC_RTL) -v $(FABRIC_CELLS) \
	  --top-module nlu_ahb_regs
	verilator --lint-only -Wall --timescale 1ns/1ps $(FABRIC_DIR)/lint.vlt $(FABRIC_RTL) -v $(FABRIC_CELLS) \
	  --top-module nlu_config_sync
	verilator --lint-only -Wall --timescale 1ns/1ps $(FABRIC_DIR)/lint.vlt $(FABRIC_RTL) -v $(FABRIC_CELLS) \
	  --top-module nlu_gamma_beta
	verilator --lint-only -Wall --timescale 1ns/1ps $(FABRIC_DIR)/lint.vlt $(FABRIC_RTL) -v $(FABRIC_CELLS) \
	  --top-module nlu_reset_sync
	mkdir -p $(FABRIC_BUILD)
	cd $(FABRIC_BUILD) && TMPDIR=/tmp yosys -q -l slang.log -p "read_liberty -lib \
	  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib; \
	  read_liberty -lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib; \
	  read_slang $(filter %.sv,$(FABRIC_RTL)) --top nlu_ahb_regs --top nlu_config_sync \
	  --top nlu_gamma_beta --top nlu_reset_sync; hierarchy -check"

$(FABRIC_BUILD)/sram/Vtb_sram: $(FABRIC_DIR)/tb_sram.sv $(FABRIC_RTL)
	$(FABRIC_VERILATOR) --Mdir $(FABRIC_BUILD)/sram --top-module tb_sram $(FABRIC_RTL) \
	  $(FABRIC_DIR)/tb_sram.sv -v $(FABRIC_CELLS)

$(FABRIC_BUILD)/fabric/Vtb_fabric: $(FABRIC_DIR)/tb_fabric.sv $(FABRIC_DIR)/tb_fabric_tests.svh $(FABRIC_RTL)
	$(FABRIC_VERILATOR) --Mdir $(FABRIC_BUILD)/fabric -I$(FABRIC_DIR) --top-module tb_fabric \
	  $(FABRIC_RTL) $(FABRIC_DIR)/tb_fabric.sv -v $(FABRIC_CELLS)

unit-fabric-sram: $(FABRIC_BUILD)/sram/Vtb_sram
	cd $(FABRIC_BUILD) && ./sram/Vtb_sram +verilator+rand+reset+2 > sram.log
	grep -q "^PASS tb_sram" $(FABRIC_BUILD)/sram.log

# Every clock pair runs with a random start state under several seeds.
unit-fabric-top: $(FABRIC_BUILD)/fabric/Vtb_fabric
	cd $(FABRIC_BUILD) && for pair in $(FABRIC_CLOCKS); do for seed in $(FABRIC_SEEDS); do \
	  log=fabric_$${pair%%:*}_$${pair##*:}_$$seed.log; \
	  ./fabric/Vtb_fabric +verilator+rand+reset+2 +verilator+seed+$$seed \
	    +clk_ps=$${pair%%:*} +hclk_ps=$${pair##*:} > $$log 2>&1; \
	  grep -q "^PASS tb_fabric" $$log || { tail -20 $$log; exit 1; }; \
	  echo "$$pair seed $$seed: $$(grep -c ERROR $$log) errors, $$(grep '^closest' $$log)"; \
	done; done
