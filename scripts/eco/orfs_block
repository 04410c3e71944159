#!/usr/bin/env bash
# Writes the block description of an ORFS run for the eco package.
# usage: orfs_block --config CONFIG_MK --work WORK_HOME --out FILE
#          [--mode NAME SDC]... [--mode-env NAME VAR=VALUE]...
#          [--setup CORNER] [--hold CORNER] [MAKE_VAR=VALUE]...
# Without --mode the run's 6_final.sdc is the one mode, func. --mode-env sets
# an environment variable before the mode's SDC is read.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
config= work= out= setup= hold=
modes=()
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

corners=(${value[CORNERS]:-})
if (( ${#corners[@]} == 0 )); then
  echo "orfs_block: the run has no CORNERS; the tool needs a slow and a fast corner" >&2
  exit 2
fi
corner_vars=()
for corner in "${corners[@]}"; do
  corner_vars+=("${corner^^}_LIB_FILES")
done
while IFS= read -r line; do
  value["${line%%:*}"]="$(echo "${line#*:}" | xargs)"
done < <(query "${corner_vars[@]}")

results="${value[RESULTS_DIR]}"
[[ "$results" = /* ]] || results="$work/${results#./}"
{
  echo "block ${value[DESIGN_NAME]}"
  echo "odb $results/6_final.odb"
  echo "lef ${value[TECH_LEF]} ${value[SC_LEF]} ${value[ADDITIONAL_LEFS]}"
  for corner in "${corners[@]}"; do
    key="${corner^^}_LIB_FILES"
    echo "corner $corner ${value[$key]} ${value[ADDITIONAL_LIBS]}"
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
  echo "setup_corner ${setup:-${corners[0]}}"
  echo "hold_corner ${hold:-${corners[-1]}}"
  echo "rcx_rules ${value[RCX_RULES]}"
  # The flow's own layer RC script wins over the platform's, as in ORFS.
  echo "env PLATFORM_DIR=${value[PLATFORM_DIR]}"
  echo "layer_rc ${value[LAYER_PARASITICS_FILE]:-${value[SET_RC_TCL]}}"
  echo "route_layers ${value[MIN_ROUTING_LAYER]} ${value[MAX_ROUTING_LAYER]}"
  echo "clock_route_layers ${value[MIN_CLK_ROUTING_LAYER]} ${value[MAX_ROUTING_LAYER]}"
  echo "fill_cells ${value[FILL_CELLS]}"
  echo "tie_high ${value[TIEHI_CELL_AND_PORT]}"
  echo "tie_low ${value[TIELO_CELL_AND_PORT]}"
} > "$out"
