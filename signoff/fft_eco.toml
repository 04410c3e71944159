# A patched FFT layout against its start. One file serves every ECO:
#   signoff run signoff/fft_eco.toml --only equiv,frozen,placement,routing,electrical,slack \
#     -D start=START.odb -D patched=PATCHED.odb -D revised=REVISED.v --out build/judge/...
# The reduced block takes -D size=reduced -D limits=signoff/fft-reduced.limits.toml
# -D design=designs/fft-reduced.json.
#
# frozen needs no exception for spares or reclaimed cells: both stay where
# they were and keep their clock pins, so placement and clock_tree see no
# change. signoff fails an exception that matches nothing, so none is listed.
# An ECO that does need one gives it in its own file, -D exceptions=FILE, with
# [frozen] except and reason. The default names the limits file again, which
# a second include reads as empty.
include = ["$limits", "$exceptions"]
name = "fft-eco"
design = "$design"

[vars]
size = "full"
limits = "signoff/fft.limits.toml"
design = "designs/fft-full.json"
exceptions = "$limits"
start = "build/flow/fft-$size/results/asap7/fft/base/6_final.odb"
patched = "build/flow/fft-$size/results/asap7/fft/base/6_final.odb"
revised = "build/flow/fft-$size/results/asap7/fft/base/1_2_yosys.v"

[files]
synth = "$revised"
odb = "$patched"

[frozen]
start = "$start"
keep = ["placement", "clock_tree", "pins", "outline"]

[[mode]]
name = "func"
sdc = ["flow/fft/fft.sdc"]
vars = { FFT_SIZE = "$size" }

[[mode]]
name = "io"
sdc = ["flow/fft/fft.sdc"]
vars = { FFT_SIZE = "$size" }
