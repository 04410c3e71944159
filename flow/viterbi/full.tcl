set clock_period 9.3   ;# clock limit, see runs/viterbi-block
