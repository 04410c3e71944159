include = "signoff/fft.limits.toml"
name = "fft"
design = "designs/fft-full.json"

[vars]
flow = "build/flow/fft-full/results/asap7/fft/base"
odb = "$flow/6_final.odb"

[files]
synth = "$flow/1_2_yosys.v"
odb = "$odb"
gds = "$flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/fft/fft.sdc"]
vars = { FFT_SIZE = "full" }

[[mode]]
name = "io"
sdc = ["flow/fft/fft.sdc"]
vars = { FFT_SIZE = "full" }
