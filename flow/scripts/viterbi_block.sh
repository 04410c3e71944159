#!/bin/bash
# Start figures of the finished full Viterbi block, written to
# runs/viterbi-block/. Signoff runs go to the build folder's signoff/ folder.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
dir=$(flow/scripts/viterbi_flow.sh dir full)
results=$dir/results/ihp-sg13g2/viterbi/base
record=runs/viterbi-block
runs=$dir/signoff
if [ ! -f "$dir/complete" ]; then
  echo "viterbi_block.sh: $dir is not finished; run make viterbi-full first" >&2
  exit 1
fi
mkdir -p "$record" "$runs"
flow=${results#$root/}

# FLOW
python3 flow/scripts/viterbi_stages.py "$dir" > "$record/stages.md"
FFT_ODB=$results/6_final.odb openroad -no_init -exit flow/scripts/fft_spares.tcl \
  | sed -n '/^spares/,$p' > "$record/spares.txt"
QT_QPA_PLATFORM=offscreen FFT_ODB=$results/6_final.odb FFT_PNG=$root/$record/placement.png \
  openroad -no_init -exit flow/scripts/fft_picture.tcl > "$dir/picture.log" 2>&1
grep -h "Number of violations" "$dir/logs/ihp-sg13g2/viterbi/base/5_2_route.log" | tail -n 1 > "$record/route_drc.txt"

# SIGNOFF
# Each group in its own folder, so that a later run of one keeps the others.
# power and ir need a workload from the bench, and lvs is left out, so none
# of them is run here.
declare -A checks=(
  [timing]=timing
  [layout]=placement,macros,grid,routing,antenna
  [logic]=size,equiv,structure,crossings
  [decks]=drc
)
for group in timing layout logic decks; do
  if [ ! -f "$runs/$group/report.json" ]; then
    signoff run signoff/viterbi.toml --only "${checks[$group]}" -D flow="$flow" --out "$runs/$group" \
      > "$runs/$group.log" 2>&1 || true
  fi
  grep -E '^(PASS|FAIL|N/A|ERROR)|^ +(fail|note)|^figures|^SIGNOFF' "$runs/$group.log" > "$record/signoff-$group.txt" || true
done
python3 flow/scripts/fft_timing.py "$runs/timing" > "$record/timing.md"
