`verilator_config
// kit cell models, read for the clock gate only
lint_off -file "*/asap7sc7p5t_*"
lint_off -rule SPECIFYIGN
// package constants that not every unit uses
lint_off -rule UNUSEDPARAM -file "*/nlu_pkg.sv"
// IDLE and BUSY are answered alike
lint_off -rule UNUSEDSIGNAL -file "*/nlu_ahb_regs.sv" -match "*ahb_htrans*"
