#!/usr/bin/env bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
config=${1:?usage: run_smoke.sh reduced|full [seed]}
seed=${2:-1}
params=$here/$config.params
work=${FFT_SMOKE_WORK:-$here/../../../build/fft_block}/smoke_$config
[ -f "$params" ] || { echo "no parameter file $params" >&2; exit 1; }
mkdir -p "$work"

generics=()
while IFS='=' read -r name value; do
  [ -n "$name" ] && generics+=("-G$name=$value")
done < "$params"

frames=200
[ "$config" = full ] && frames=16

rtl=("$here"/rtl/*.v)
models=("$here"/tb/fakeram7_*.v)

# LINT
verilator --lint-only -Wall --top-module fft_top "${generics[@]}" \
  "$here/tb/lint_waivers.vlt" "${rtl[@]}" "${models[@]}"
# The flow reads the RTL through slang, so elaborate it there as well.
[ -n "${FLOW_HOME:-}" ] || { echo "FLOW_HOME is not set" >&2; exit 1; }
lib=$FLOW_HOME/platforms/asap7/lib/NLDM
slang_params=$(sed -n 's/^\([A-Za-z_0-9]*\)=\(.*\)$/-G \1=\2/p' "$params" | tr '\n' ' ')
yosys -q -p "read_liberty -lib $lib/fakeram7_256x32.lib; read_liberty -lib $lib/fakeram7_64x21.lib;
             read_slang ${rtl[*]} --top fft_top $slang_params; hierarchy -check -top fft_top" > "$work/slang.log" 2>&1 \
  || { tail -20 "$work/slang.log"; exit 1; }
echo "lint clean"

# BUILD
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --unroll-count 4 --top-module fft_tb -I"$here/tb" "${generics[@]}" -GFRAMES=$frames \
  --Mdir "$work/obj" -o fft_tb \
  "$here/tb/fft_tb.sv" "$here/tb/fft_crossing_checks.sv" "${rtl[@]}" "${models[@]}" > "$work/build.log" 2>&1 \
  || { tail -20 "$work/build.log"; exit 1; }

# RUN
start=$(date +%s)
"$work/obj/fft_tb" +seed="$seed" > "$work/sim.log" 2>&1 || { grep -v ' frame [0-9]* length' "$work/sim.log" | tail -20; echo "smoke $config FAIL"; exit 1; }
grep -q '^PASS$' "$work/sim.log" || { tail -20 "$work/sim.log"; echo "smoke $config FAIL"; exit 1; }
grep -E 'checked|worst error|crossing checks|reset checks|gap cases' "$work/sim.log"
echo "smoke $config PASS in $(( $(date +%s) - start )) s of simulation"

# NEGATIVE TEST
# One output bit flipped on its way to the checker must make the bench fail.
if "$work/obj/fft_tb" +seed="$seed" +inject_fault > "$work/fault.log" 2>&1; then
  echo "bench passed with a flipped output bit"
  exit 1
fi
grep -q '^FAIL' "$work/fault.log" || { tail -5 "$work/fault.log"; exit 1; }
echo "negative test: flipped output bit caught"
