#!/usr/bin/env bash
# Usage: run_smoke.sh reduced|full [negative]
# Lints the RTL and runs the smoke testbench for one configuration. With
# "negative" the bench flips one output bit and the run passes only if the
# bench reports the failure.
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
config=${1:?usage: run_smoke.sh reduced|full [negative]}
mode=${2:-}
params=$here/$config.params
[[ -f $params ]] || { echo "run_smoke: no configuration $config" >&2; exit 2; }
[[ -z $mode || $mode == negative ]] || { echo "run_smoke: unknown mode $mode" >&2; exit 2; }
work=${BUILD_DIR:-$root/build}/viterbi/smoke/$config${mode:+-$mode}
mkdir -p "$work"

rtl=$(sed "s|^|$here/rtl/|" "$here/rtl/files.f")
model=$here/tb/RM_IHPSG13_1P_64x64_c2_bm_bist.v
verilator_params=$(sed 's/^/-G/' "$params")
iverilog_params=$(sed 's/^/-Pviterbi_tb./' "$params")

# LINT
# shellcheck disable=SC2086
verilator --lint-only -Wall --top-module viterbi_top $verilator_params $rtl "$model" "$here/tb/lint.vlt"
echo "lint: clean"

# SIMULATION
defines=()
[[ $mode == negative ]] && defines=(-DFLIP_OUTPUT)
# shellcheck disable=SC2086
iverilog -g2012 "${defines[@]}" -o "$work/tb.vvp" -s viterbi_tb $iverilog_params $rtl "$model" "$here/tb/viterbi_tb.sv"
start=$(date +%s)
set +e
timeout 1200 vvp -n "$work/tb.vvp" >"$work/sim.log" 2>&1
code=$?
set -e
grep -E '^(ERROR|PASS|FAIL|clk|input)' "$work/sim.log" | head -40
echo "simulation: $(( $(date +%s) - start )) s, exit code $code"

# VERDICT
passed=0
if [[ $code -eq 0 ]] && grep -q '^PASS' "$work/sim.log" && ! grep -q '^FAIL' "$work/sim.log"; then
  passed=1
fi
if [[ $mode == negative ]]; then
  if [[ $passed -eq 0 ]] && grep -q '^FAIL' "$work/sim.log"; then
    echo "negative test: the bench caught the flipped bit"
    exit 0
  fi
  echo "negative test: the bench missed the flipped bit"
  exit 1
fi
[[ $passed -eq 1 ]] || { echo "smoke $config: FAIL"; exit 1; }
echo "smoke $config: PASS"
