`verilator_config

// the kit's cell models are not ours to lint
lint_off -file "*/asap7sc7p5t_*"

// shared packages hold more than any one unit uses
lint_off -rule UNUSEDPARAM -file "*/nlu_pkg.sv"
lint_off -rule UNUSEDPARAM -file "*/nlu_tables_pkg.sv"

// the trees export their depth for the modules that instantiate them
lint_off -rule UNUSEDPARAM -file "*/nlu_*_tree.sv" -match "*'STAGES'*"
