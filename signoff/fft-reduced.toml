include = "signoff/fft-reduced.limits.toml"
name = "fft-reduced"
design = "designs/fft-reduced.json"

[vars]
flow = "build/flow/fft-reduced/results/asap7/fft/base"
odb = "$flow/6_final.odb"

[files]
synth = "$flow/1_2_yosys.v"
odb = "$odb"
gds = "$flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/fft/fft.sdc"]
vars = { FFT_SIZE = "reduced" }

[[mode]]
name = "io"
sdc = ["flow/fft/fft.sdc"]
vars = { FFT_SIZE = "reduced" }
