#!/bin/bash
# Noise band of the finished block: three reroutes with no logic edit, each
# extracted and timed by signoff as the start is.
# Usage: fft_noise.sh [SIZE]   (default full)
set -euo pipefail

size=${1:-full}
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
dir=$(flow/scripts/fft_flow.sh dir "$size")
results=$dir/results/asap7/fft/base
if [ ! -f "$dir/complete" ]; then
  echo "fft_noise.sh: $dir is not finished; run make fft-$size first" >&2
  exit 1
fi

config=signoff/fft.toml
[ "$size" = reduced ] && config=signoff/fft-reduced.toml
noise=$dir/noise
runs=build/signoff-runs
start=$runs/$(basename "$dir")             # fft-SIZE-HASH, so that runs of another start are never reused
nets=${FFT_NOISE_NETS:-300}                # nets of a large patch
cores=${NUM_CORES:-6}
mkdir -p "$noise" "$runs"
if [ -z "${FFT_NOISE_LOCKED:-}" ]; then
  exec 9> "$noise/.lock"
  flock 9
fi

# REROUTES
# Each rerun writes NAME/6_final.odb, so signoff reads it with -D flow=.
reroute() {
  local name=$1 kind=$2 seed=$3
  local out=$noise/$name
  if [ -f "$out/6_final.odb" ]; then
    echo "noise $name: reusing $out"
    return
  fi
  echo "noise $name: rerouting ($kind)"
  mkdir -p "$out"
  FFT_NOISE_IN=$results/6_final.odb FFT_NOISE_KIND=$kind FFT_NOISE_SEED=$seed \
  FFT_NOISE_NETS=$nets FFT_NOISE_OUT=$out/rerouted.odb FFT_NOISE_LOG=$out/reroute.log \
    env time -f 'Elapsed time: %E[h:]min:sec. Peak memory: %MKB.' \
    openroad -exit -no_init -threads "$cores" flow/scripts/fft_noise.tcl > "$out/reroute.log" 2>&1
  mv "$out/rerouted.odb" "$out/6_final.odb"
}

reroute all all 0
reroute sample1 sample 1
reroute sample2 sample 2

# TIMING
# A signoff run that cannot time a database leaves no sta.tsv, and the band
# below then stops with its name.
timing() {
  local out=$1 flow=$2
  if [ ! -f "$out/report.json" ]; then
    signoff run "$config" --only parasitics,slack -D flow="${flow#$root/}" \
      --out "$out" > "$out.log" 2>&1 || true
  fi
}
timing "$start-start" "$results"
for name in all sample1 sample2; do
  timing "$start-noise-$name" "$noise/$name"
done

python3 flow/scripts/fft_timing.py "$start-start" > "$noise/start.md"
scripts/judge/band "$start-start" "$start-noise-all" "$start-noise-sample1" "$start-noise-sample2" \
  > "$noise/band.tsv"
cat "$noise/start.md" "$noise/band.tsv"
