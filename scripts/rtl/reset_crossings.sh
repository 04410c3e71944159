#!/usr/bin/env bash
# Usage: reset_crossings.sh BLOCK CONFIG WORK [ROOT]
# Checks the reset-domain crossings of tests/cases/BLOCK of the tree at ROOT
# (default: this repository) with CONFIG.params, and keeps the flat netlist and
# the Yosys log in WORK. block.conf sets TOP, MACRO_LIBERTY and RESET_DOMAINS,
# one domain a line: name, clock, reset pin and synchronised reset net.
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
block=${1:?block}
config=${2:?config}
work=${3:?work folder}
root=${4:-$(cd "$here/../.." && pwd)}
case_dir=$root/tests/cases/$block
fail() { echo "reset_crossings: error: $*" >&2; exit 2; }

for file in "$case_dir/block.conf" "$case_dir/rtl/files.f" "$case_dir/$config.params"; do
  [[ -f $file ]] || fail "missing $file"
done
# shellcheck disable=SC1091
source "$case_dir/block.conf"
[[ -n ${RESET_DOMAINS:-} ]] || fail "$case_dir/block.conf sets no RESET_DOMAINS"
for file in ${MACRO_LIBERTY:-}; do
  [[ -f $file ]] || fail "missing Liberty $file"
done
sources=()
while read -r file; do
  [[ -z $file ]] && continue
  [[ -f $case_dir/rtl/$file ]] || fail "missing $case_dir/rtl/$file"
  sources+=("$case_dir/rtl/$file")
done <"$case_dir/rtl/files.f"

# NETLIST
# Register outputs are marked before flattening, so that a register is named
# after its own wire rather than after a port that it drives.
mkdir -p "$work"
rm -f "$work/netlist.json"
chparams=$(grep -v '^\s*$' "$case_dir/$config.params" | sed 's/^\([A-Za-z_0-9]*\)=\(.*\)$/-chparam \1 \2/' | tr '\n' ' ')
{
  for macro in ${MACRO_LIBERTY:-}; do echo "read_liberty -lib $macro"; done
  echo "read_verilog -sv ${sources[*]}"
  echo "hierarchy -check -top $TOP $chparams"
  echo "proc"
  echo 'setattr -set register_output 1 t:$*dff* %co:+[Q] w:* %i'
  echo "flatten"
  echo "memory"
  echo "opt"
  echo "techmap"
  echo "opt -fast"
  echo "check -assert"
  echo "write_json $work/netlist.json"
} >"$work/netlist.ys"
if ! yosys -q -l "$work/yosys.log" "$work/netlist.ys" >/dev/null 2>&1; then
  tail -n 20 "$work/yosys.log" >&2
  fail "Yosys stopped, see $work/yosys.log"
fi

# CHECK
domains=()
while read -r name clock pin net extra; do
  [[ -z $name ]] && continue
  [[ -n $net && -z $extra ]] || fail "RESET_DOMAINS line '$name $clock $pin $net $extra' needs exactly four words"
  domains+=(--domain "$name" "$clock" "$pin" "$net")
done <<<"$RESET_DOMAINS"
exec python3 "$here/reset_crossings.py" --json "$work/netlist.json" --top "$TOP" "${domains[@]}"
