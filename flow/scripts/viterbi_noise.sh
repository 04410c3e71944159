#!/bin/bash
# Noise band of the finished Viterbi block: three reroutes with no logic edit,
# each extracted and timed by signoff as the start is.
{
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
dir=$(flow/scripts/viterbi_flow.sh dir full)
results=$dir/results/ihp-sg13g2/viterbi/base
if [ ! -f "$dir/complete" ]; then
  echo "viterbi_noise.sh: $dir is not finished; run make viterbi-full first" >&2
  exit 1
fi

noise=$dir/noise
runs=$dir/signoff
nets=${NOISE_NETS:-300}                    # nets of a large patch
cores=${NUM_CORES:-4}
mkdir -p "$noise" "$runs"
exec 9> "$noise/.lock"
flock 9

# REROUTES
# The reroute script is the FFT's, with the block's own global-route settings.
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
  NOISE_ROUTING_TCL=$root/flow/viterbi/grt.tcl MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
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
    signoff run signoff/viterbi.toml --only parasitics,slack -D flow="${flow#$root/}" \
      --out "$out" > "$out.log" 2>&1 || true
  fi
}
timing "$runs/start" "$results"
for name in all sample1 sample2; do
  timing "$runs/noise-$name" "$noise/$name"
done

python3 flow/scripts/fft_timing.py "$runs/start" > "$noise/start.md"
scripts/judge/band "$runs/start" "$runs/noise-all" "$runs/noise-sample1" "$runs/noise-sample2" > "$noise/band.tsv"
cat "$noise/start.md" "$noise/band.tsv"
exit
}
