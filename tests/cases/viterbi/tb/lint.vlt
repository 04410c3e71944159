`verilator_config
lint_off -file "*RM_IHPSG13_1P_64x64_c2_bm_bist.v"
lint_off -rule UNUSEDSIGNAL -file "*viterbi_top.sv" -match "*'cfg'*"
lint_off -rule UNUSEDSIGNAL -file "*viterbi_best_state.sv" -match "*'node_metric'*"
lint_off -rule UNUSEDSIGNAL -file "*viterbi_survivor_bank.sv" -match "*'macro_dout'*"
