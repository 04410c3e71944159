include = "signoff/viterbi.limits.toml"
name = "viterbi"
design = "designs/viterbi-full.json"

[vars]
flow = "build/flow/viterbi-full/results/ihp-sg13g2/viterbi/base"
odb = "$flow/6_final.odb"

[files]
synth = "$flow/1_2_yosys.v"
odb = "$odb"
gds = "$flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/viterbi/viterbi.sdc"]
vars = { VITERBI_SIZE = "full" }

[[mode]]
name = "alt"
sdc = ["flow/viterbi/viterbi.sdc"]
vars = { VITERBI_SIZE = "full" }

[[timing.macro_pin]]
name = ["g_bank*/A_DOUT*"]
reason = "the SRAM's Liberty states the A_DOUT capacitance limit as 6.4e-14 pF (64 fF written in farads); the SDC holds the pins to 64 fF"
