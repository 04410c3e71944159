#!/bin/bash
# Usage: viterbi_flow.sh dir|results|run|cts|synth SIZE
#   dir      prints the build folder of the configuration
#   results  prints its ORFS results folder (6_final.odb, 6_final.sdc, 6_final.spef)
#   run      builds it through ORFS to 6_final, or reuses a finished folder
#   cts      builds it through the clock tree and its repair only (clock limit runs)
#   synth    ORFS synthesis alone, in a folder of its own; prints the netlist
# VITERBI_PERIOD (ns) overrides the period of SIZE.tcl and joins the hash.
# The whole script sits in one block, which bash reads before it runs any of
# it, so that editing the file never disturbs a build in progress.
{
set -euo pipefail

action=$1
size=$2
root=$(cd "$(dirname "$0")/../.." && pwd)
flow_version="viterbi-flow 1"

if [ ! -f "$root/flow/viterbi/$size.mk" ]; then
  echo "viterbi_flow.sh: no flow settings for size '$size' (flow/viterbi/$size.mk)" >&2
  exit 2
fi

rtl_dir=${VITERBI_RTL_DIR:-$root/tests/cases/viterbi}
params=$rtl_dir/$size.params
rtl_files=$("$root/flow/viterbi/rtl_files.sh" "$rtl_dir")
if [ -z "$rtl_files" ] || [ ! -f "$params" ]; then
  echo "viterbi_flow.sh: no RTL or $size.params under $rtl_dir" >&2
  exit 1
fi

# CONTENT HASH
# As for the FFT: the folder name follows every input, and flow_version is
# raised when a change here changes what ORFS builds.
manifest() {
  echo "$flow_version"
  echo "size $size"
  if [ -n "${VITERBI_PERIOD:-}" ]; then echo "period $VITERBI_PERIOD"; fi
  openroad -version 2>/dev/null | head -1 | sed 's/^/openroad /'
  yosys -V 2>/dev/null | head -1
  for file in $rtl_files "$params" $(find "$root/flow/viterbi" -type f \( -name '*.mk' -o -name '*.tcl' -o -name '*.sdc' -o -name '*.sh' \) | LC_ALL=C sort); do
    echo "$(sha256sum < "$file" | cut -c1-64) ${file#$root/}"
  done
}
hash=$(manifest | sha256sum | cut -c1-12)
dir=$root/build/flow/viterbi-$size-$hash
results=$dir/results/ihp-sg13g2/viterbi/base
cores=${NUM_CORES:-4}

case $action in
  dir) echo "$dir"; exit 0 ;;
  results) echo "$results"; exit 0 ;;
  run|cts|synth) ;;
  *) echo "viterbi_flow.sh: unknown action '$action'" >&2; exit 2 ;;
esac

orfs() {
  make -C "$dir" -f "$FLOW_HOME/Makefile" \
    DESIGN_CONFIG="$root/flow/viterbi/config.mk" \
    WORK_HOME="$dir" \
    VITERBI_SIZE="$size" VITERBI_PARAMS="$params" VITERBI_RTL_FILES="$(echo $rtl_files)" \
    NUM_CORES="$cores" \
    "$@"
}

# SYNTHESIS ONLY
if [ "$action" = synth ]; then
  dir=$root/build/flow/viterbi-$size-synth-$hash
  if [ ! -f "$dir/complete" ]; then
    mkdir -p "$dir"
    manifest > "$dir/manifest.txt"
    orfs synth > "$dir/synth.log" 2>&1 || { tail -n 20 "$dir/synth.log" >&2; exit 1; }
    touch "$dir/complete"
  fi
  echo "$dir/results/ihp-sg13g2/viterbi/base/1_2_yosys.v"
  exit 0
fi

# CLOCK TREE ONLY
if [ "$action" = cts ]; then
  mkdir -p "$dir"
  manifest > "$dir/manifest.txt"
  orfs cts
  echo "viterbi-$size: built through the clock tree in $dir"
  exit 0
fi

# build/flow/viterbi-SIZE names the last finished folder for signoff.
link() {
  ln -sfn "$(basename "$dir")" "$root/build/flow/viterbi-$size"
}

if [ -f "$dir/complete" ]; then
  link
  echo "viterbi-$size: reusing $dir"
  exit 0
fi
mkdir -p "$dir"
manifest > "$dir/manifest.txt"

start=$(date +%s)
orfs finish
echo "$(( $(date +%s) - start ))" > "$dir/elapsed_seconds"
touch "$dir/complete"
link
echo "viterbi-$size: finished in $dir"
exit
}
