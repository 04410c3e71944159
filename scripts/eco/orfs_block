#!/usr/bin/env bash
# Writes the block description of an ORFS run for the eco package.
# usage: orfs_block --config CONFIG_MK --work WORK_HOME --out FILE
#          [--mode NAME SDC]... [--mode-env NAME VAR=VALUE]...
#          [--setup CORNER] [--hold CORNER] [--extra-corner NAME MAKE_VAR]...
#          [--judge-corner NAME=SIGNOFF_CORNER]... [MAKE_VAR=VALUE]...
# Without --mode the run's 6_final.sdc is the one mode, func. --mode-env sets
# an environment variable before the mode's SDC is read. --extra-corner adds a
# corner that the flow does not time, with the Liberty files that MAKE_VAR
# lists and the macros' ADDITIONAL_LIBS.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
config= work= out= setup= hold=
modes=()
extra_corners=()
declare -A extra_var
judge_corners=()
declare -A mode_env
make_vars=()
while (( $# )); do
  case "$1" in
    --config) config=$(realpath "$2"); shift 2 ;;
    --work) work=$(realpath "$2"); shift 2 ;;
    --out) out="$2"; shift 2 ;;
    --mode) modes+=("$2 $(realpath "$3")"); shift 3 ;;
    --mode-env) mode_env[$2]+=" $3"; shift 3 ;;
    --setup) setup="$2"; shift 2 ;;
    --hold) hold="$2"; shift 2 ;;
    --extra-corner) extra_corners+=("$2"); extra_var[$2]=$3; shift 3 ;;
    --judge-corner) judge_corners+=("$2"); shift 2 ;;
    *=*) make_vars+=("$1"); shift ;;
    *) echo "orfs_block: unknown argument $1" >&2; exit 2 ;;
  esac
done
if [[ -z "$config" || -z "$work" || -z "$out" ]]; then
  echo "orfs_block: --config, --work and --out are required" >&2
  exit 2
fi

variables=(DESIGN_NAME RESULTS_DIR TECH_LEF SC_LEF ADDITIONAL_LEFS CORNERS
  RCX_RULES SET_RC_TCL MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER
  FILL_CELLS TIEHI_CELL_AND_PORT TIELO_CELL_AND_PORT ROUTING_LAYER_ADJUSTMENT
  ADDITIONAL_LIBS LIB_FILES LAYER_PARASITICS_FILE PLATFORM_DIR)
query() {
  (cd "$work" && make -s -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$config" \
    "${make_vars[@]}" "${@/#/print-}")
}
declare -A value
while IFS= read -r line; do
  value["${line%%:*}"]="$(echo "${line#*:}" | xargs)"
done < <(query "${variables[@]}")

# ORFS falls back on the platform's setRC.tcl where neither variable is set,
# as the IHP platform leaves it.
layer_rc=${value[LAYER_PARASITICS_FILE]:-${value[SET_RC_TCL]:-${value[PLATFORM_DIR]}/setRC.tcl}}
if [[ ! -f "$layer_rc" ]]; then
  echo "orfs_block: no layer RC script at '$layer_rc'" >&2
  exit 2
fi

corners=(${value[CORNERS]:-})
if (( ${#corners[@]} == 0 )); then
  echo "orfs_block: the run has no CORNERS; the tool needs a slow and a fast corner" >&2
  exit 2
fi
flow_corners=("${corners[@]}")
declare -A corner_var
for corner in "${corners[@]}"; do
  corner_var[$corner]=${corner^^}_LIB_FILES
done
for corner in "${extra_corners[@]}"; do
  if [[ -n ${corner_var[$corner]:-} ]]; then
    echo "orfs_block: corner $corner is defined twice" >&2
    exit 2
  fi
  corner_var[$corner]=${extra_var[$corner]}
  corners+=("$corner")
done
while IFS= read -r line; do
  value["${line%%:*}"]="$(echo "${line#*:}" | xargs)"
done < <(query "${corner_var[@]}")

# A corner's files come first and the macros' after, each file once, since
# the flow's own corner lists may hold ADDITIONAL_LIBS already.
declare -A corner_libs
for corner in "${corners[@]}"; do
  files=${value[${corner_var[$corner]}]:-}
  if [[ -z $files ]]; then
    echo "orfs_block: ${corner_var[$corner]} lists no Liberty file for corner $corner" >&2
    exit 2
  fi
  corner_libs[$corner]=$(printf '%s\n' $files ${value[ADDITIONAL_LIBS]} | awk '!seen[$0]++' | paste -sd ' ')
done

judge_lines=()
for entry in "${judge_corners[@]}"; do
  name=${entry%%=*}
  judged=${entry#*=}
  if [[ $entry != *=* || -z $name || -z $judged ]]; then
    echo "orfs_block: --judge-corner takes NAME=SIGNOFF_CORNER, not '$entry'" >&2
    exit 2
  fi
  if [[ -z ${corner_var[$name]:-} ]]; then
    echo "orfs_block: --judge-corner names corner $name, which the block does not have" >&2
    exit 2
  fi
  judge_lines+=("judge_corner $name $judged")
done

results="${value[RESULTS_DIR]}"
[[ "$results" = /* ]] || results="$work/${results#./}"
{
  echo "block ${value[DESIGN_NAME]}"
  echo "odb $results/6_final.odb"
  echo "lef ${value[TECH_LEF]} ${value[SC_LEF]} ${value[ADDITIONAL_LEFS]}"
  for corner in "${corners[@]}"; do
    echo "corner $corner ${corner_libs[$corner]}"
  done
  if (( ${#modes[@]} == 0 )); then
    echo "mode func $results/6_final.sdc"
  fi
  for mode in "${modes[@]}"; do
    echo "mode $mode${mode_env[${mode%% *}]:-}"
  done
  if [[ -f "$results/6_final.spef" ]]; then
    # One extraction serves every corner where the kit has one RC model.
    for corner in "${corners[@]}"; do
      echo "spef $corner $results/6_final.spef"
    done
  fi
  echo "workdir $root"
  echo "setup_corner ${setup:-${flow_corners[0]}}"
  echo "hold_corner ${hold:-${flow_corners[-1]}}"
  for line in "${judge_lines[@]}"; do
    echo "$line"
  done
  echo "rcx_rules ${value[RCX_RULES]}"
  # The flow's own layer RC script wins over the platform's, as in ORFS.
  echo "env PLATFORM_DIR=${value[PLATFORM_DIR]}"
  echo "layer_rc $layer_rc"
  echo "route_layers ${value[MIN_ROUTING_LAYER]} ${value[MAX_ROUTING_LAYER]}"
  echo "clock_route_layers ${value[MIN_CLK_ROUTING_LAYER]} ${value[MAX_ROUTING_LAYER]}"
  echo "fill_cells ${value[FILL_CELLS]}"
  echo "tie_high ${value[TIEHI_CELL_AND_PORT]}"
  echo "tie_low ${value[TIELO_CELL_AND_PORT]}"
} > "$out"
