#!/usr/bin/env bash
# Usage: synth_block.sh BLOCK CONFIG NETLIST [ROOT]
# Synthesises tests/cases/BLOCK of the tree at ROOT (default: this repository)
# with CONFIG.params, flat, mapped to the slow Liberty with the SRAM macros as
# black boxes. Writes NETLIST and prints the standard-cell and macro counts.
# block.conf sets TOP, LIBERTY and MACRO_LIBERTY (each one or more files, .gz
# too), and may set DONT_USE (cell patterns), ABC_SCRIPT and FLOP_NAMES.
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
block=${1:?block}
config=${2:?config}
netlist=${3:?netlist}
root=${4:-$(cd "$here/../.." && pwd)}
case_dir=$root/tests/cases/$block

for file in "$case_dir/block.conf" "$case_dir/rtl/files.f" "$case_dir/$config.params"; do
  [[ -f $file ]] || { echo "synth_block: missing $file" >&2; exit 2; }
done
: "${PDK_ROOT:?PDK_ROOT is not set}"
# shellcheck disable=SC1091
source "$case_dir/block.conf"
for file in $LIBERTY $MACRO_LIBERTY; do
  [[ -f $file ]] || { echo "synth_block: missing Liberty $file" >&2; exit 2; }
done

# SCRIPT
mkdir -p "$(dirname "$netlist")"
script=${netlist%.v}.ys
liberty_args=""
for file in $LIBERTY; do liberty_args+=" -liberty $file"; done
read -ra dont_use_cells <<<"${DONT_USE:-}"
dont_use_args=""
for cell in "${dont_use_cells[@]}"; do dont_use_args+=" -dont_use $cell"; done
abc_args=${ABC_SCRIPT:+ -script $ABC_SCRIPT}
chparams=$(grep -v '^\s*$' "$case_dir/$config.params" | sed 's/^\([A-Za-z_0-9]*\)=\(.*\)$/-chparam \1 \2/' | tr '\n' ' ')
{
  for macro in $MACRO_LIBERTY; do echo "read_liberty -lib $macro"; done
  echo "read_verilog -sv $(sed "s|^|$case_dir/rtl/|" "$case_dir/rtl/files.f" | tr '\n' ' ')"
  echo "hierarchy -check -top $TOP $chparams"
  echo "synth -top $TOP -flatten"
  echo "delete t:\$scopeinfo"
  if [[ ${FLOP_NAMES:-} == instance ]]; then echo "rename -wire -suffix _reg t:\$_*DFF*"; fi
  echo "dfflibmap$liberty_args$dont_use_args"
  echo "abc$abc_args$liberty_args$dont_use_args"
  echo "opt_clean -purge"
  echo "tee -q -o ${netlist%.v}.stat stat$liberty_args"
  echo "tee -q -o ${netlist%.v}.stat.json stat -json"
  echo "write_verilog -noattr -noexpr $netlist"
} >"$script"

# RUN
yosys -q -l "${netlist%.v}.log" -s "$script" >/dev/null

# COUNT
# Every cell that the macro Liberty files name is a macro, the rest are
# standard cells.
macro_names=$(for macro in $MACRO_LIBERTY; do sed -n 's/^\s*cell\s*(\s*"\?\([A-Za-z0-9_]*\)"\?\s*).*/\1/p' "$macro"; done | sort -u | tr '\n' ' ')
python3 - "${netlist%.v}.stat.json" "$TOP" "$block $config" $macro_names <<'PYTHON'
import json, sys
stat = json.load(open(sys.argv[1]))
module = stat["modules"].get("\\" + sys.argv[2]) or stat["modules"][sys.argv[2]]
by_type = module["num_cells_by_type"]
macros = sum(count for name, count in by_type.items() if name in sys.argv[4:])
cells = sum(count for name, count in by_type.items() if name not in sys.argv[4:])
if cells == 0:
    sys.exit("synth_block: no standard cells counted")
print(f"{sys.argv[3]}: {cells} standard cells, {macros} macros")
PYTHON
