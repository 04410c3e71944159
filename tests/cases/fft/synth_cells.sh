#!/usr/bin/env bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
config=${1:?usage: synth_cells.sh reduced|full [work dir]}
params=$here/$config.params
work=${2:-$here/../../../build/fft_block/synth_$config}
[ -f "$params" ] || { echo "no parameter file $params" >&2; exit 1; }
[ -n "${FLOW_HOME:-}" ] || { echo "FLOW_HOME is not set" >&2; exit 1; }
mkdir -p "$work"

# LIBERTY, SLOW CORNER, RVT
lib=$FLOW_HOME/platforms/asap7/lib/NLDM
cells=()
for group in AO_RVT_SS_nldm_211120 INVBUF_RVT_SS_nldm_220122 OA_RVT_SS_nldm_211120 SIMPLE_RVT_SS_nldm_211120; do
  zcat "$lib/asap7sc7p5t_$group.lib.gz" > "$work/$group.lib"
  cells+=("$work/$group.lib")
done
seq=$lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

chparams=""
while IFS='=' read -r name value; do
  [ -n "$name" ] && chparams+=" -set $name $value"
done < "$params"

abc_libs="-liberty $seq"
stat_libs="-liberty $seq"
for file in "${cells[@]}"; do
  abc_libs+=" -liberty $file"
  stat_libs+=" -liberty $file"
done

read_cells=""
for file in "$seq" "${cells[@]}"; do
  read_cells+="read_liberty -lib $file"$'\n'
done

cat > "$work/synth.ys" <<YS
${read_cells}read_liberty -lib $lib/fakeram7_256x32.lib
read_liberty -lib $lib/fakeram7_64x21.lib
read_verilog -sv $(ls "$here"/rtl/*.v | tr '\n' ' ')
chparam$chparams fft_top
hierarchy -check -top fft_top
synth -top fft_top -flatten
opt_clean -purge
dfflibmap -liberty $seq -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7*
opt
abc $abc_libs -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG* -dont_use FAx1* -dont_use HAxp5*
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
check -assert -noinit
tee -o $work/stat.txt stat $stat_libs
YS

yosys -q -l "$work/yosys.log" "$work/synth.ys" > /dev/null

total=$(awk '/cells$/ && !seen {print $1; seen=1}' "$work/stat.txt")
macros=$(grep -c . < <(grep -E '^ +[0-9]+ +.*fakeram7_' "$work/stat.txt") || true)
macro_count=$(awk '/fakeram7_/ {sum += $1} END {print sum + 0}' "$work/stat.txt")
latches=$(grep -ciE 'DHLx|DLLx|\$_DLATCH' "$work/stat.txt" || true)
echo "config $config"
echo "cells $((total - macro_count)) (standard cells)"
echo "macros $macro_count"
awk '/fakeram7_/ {print "  " $0}' "$work/stat.txt"
grep -iE 'chip area' "$work/stat.txt" | sed 's/^ */area /' || true
if [ "$latches" != "0" ]; then
  echo "latches found" >&2
  exit 1
fi
