#!/bin/bash
# Usage: fft_flow.sh dir|results|run|synth SIZE
#   dir      prints the build folder of the configuration
#   results  prints its ORFS results folder (6_final.odb, 6_final.sdc, 6_final.spef)
#   run      builds it through ORFS to 6_final, or reuses a finished folder
#   synth    ORFS synthesis alone, in a folder of its own; prints the netlist
# The whole script sits in one block, which bash reads before it runs any of
# it, so that editing the file never disturbs a build in progress.
{
set -euo pipefail

action=$1
size=$2
root=$(cd "$(dirname "$0")/../.." && pwd)
flow_version="fft-flow 1"

case $size in
  reduced|full) ;;
  *) echo "fft_flow.sh: unknown size '$size' (reduced or full)" >&2; exit 2 ;;
esac

rtl_dir=${FFT_RTL_DIR:-$root/tests/cases/fft}
params=$rtl_dir/$size.params
rtl_files=$("$root/flow/fft/rtl_files.sh" "$rtl_dir")
if [ -z "$rtl_files" ] || [ ! -f "$params" ]; then
  echo "fft_flow.sh: no RTL or $size.params under $rtl_dir" >&2
  exit 1
fi

# ORFS SETTINGS ON THE COMMAND LINE
# The platform overwrites DONT_USE_CELLS, so it is given here. DFFHQx4 has no
# scan twin and would otherwise take every flop.
orfs_args=(
  "DONT_USE_CELLS=*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*"
)

# CONTENT HASH
# The folder name follows the content of every input, so a finished folder is
# reused by any later checkout with the same inputs. This script is not hashed,
# so that new actions keep the built folders: flow_version is raised instead
# whenever a change here would change what ORFS builds. Files named after the
# other size (its .mk and .tcl) are left out, so that tuning one size keeps the
# other's folder.
other=$([ "$size" = full ] && echo reduced || echo full)
manifest() {
  echo "$flow_version"
  echo "size $size"
  printf 'arg %s\n' "${orfs_args[@]}"
  if [ -n "${FFT_PERIODS_PS:-}" ]; then echo "periods $FFT_PERIODS_PS"; fi
  openroad -version 2>/dev/null | head -1 | sed 's/^/openroad /'
  yosys -V 2>/dev/null | head -1
  for file in $rtl_files "$params" $(find "$root/flow/fft" -type f ! -name "$other.*" | LC_ALL=C sort); do
    echo "$(sha256sum < "$file" | cut -c1-64) ${file#$root/}"
  done
}
hash=$(manifest | sha256sum | cut -c1-12)
dir=$root/build/flow/fft-$size-$hash
results=$dir/results/asap7/fft/base

case $action in
  dir) echo "$dir"; exit 0 ;;
  results) echo "$results"; exit 0 ;;
  run|synth) ;;
  *) echo "fft_flow.sh: unknown action '$action'" >&2; exit 2 ;;
esac

# SYNTHESIS ONLY
# The revised netlist of a late change (FFT_RTL_DIR at a patched copy) is
# mapped exactly as the block was, and no block folder is touched.
if [ "$action" = synth ]; then
  dir=$root/build/flow/fft-$size-synth-$hash
  netlist=$dir/results/asap7/fft/base/1_2_yosys.v
  if [ ! -f "$dir/complete" ]; then
    mkdir -p "$dir"
    manifest > "$dir/manifest.txt"
    make -C "$dir" -f "$FLOW_HOME/Makefile" \
      DESIGN_CONFIG="$root/flow/fft/config.mk" \
      WORK_HOME="$dir" \
      FFT_SIZE="$size" FFT_PARAMS="$params" FFT_RTL_FILES="$(echo $rtl_files)" \
      NUM_CORES="${NUM_CORES:-6}" \
      "${orfs_args[@]}" \
      synth > "$dir/synth.log" 2>&1 \
      || { tail -n 20 "$dir/synth.log" >&2; exit 1; }
    touch "$dir/complete"
  fi
  echo "$netlist"
  exit 0
fi

# build/flow/fft-SIZE names the last finished folder for signoff.
link() {
  ln -sfn "$(basename "$dir")" "$root/build/flow/fft-$size"
}

if [ -f "$dir/complete" ]; then
  link
  echo "fft-$size: reusing $dir"
  exit 0
fi
mkdir -p "$dir"
manifest > "$dir/manifest.txt"

start=$(date +%s)
make -C "$dir" -f "$FLOW_HOME/Makefile" \
  DESIGN_CONFIG="$root/flow/fft/config.mk" \
  WORK_HOME="$dir" \
  FFT_SIZE="$size" FFT_PARAMS="$params" FFT_RTL_FILES="$(echo $rtl_files)" \
  NUM_CORES="${NUM_CORES:-6}" \
  "${orfs_args[@]}" \
  finish
echo "$(( $(date +%s) - start ))" > "$dir/elapsed_seconds"
touch "$dir/complete"
link
echo "fft-$size: finished in $dir"
exit
}
