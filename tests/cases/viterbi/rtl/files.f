viterbi_clock_mux.sv
viterbi_reset_sync.sv
viterbi_branch_metric.sv
viterbi_acs.sv
viterbi_path_metrics.sv
viterbi_best_state.sv
viterbi_traceback.sv
viterbi_survivor_bank.sv
viterbi_output_buffer.sv
viterbi_top.sv
