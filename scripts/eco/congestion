#!/usr/bin/env bash
# usage: congestion BLOCK_FILE PATCHED_ODB ROUTE_TXT OUT_FILE [ADJUSTMENT [REPORT_TXT [ROUTER_REPORT]]]
set -euo pipefail
if (( $# < 4 || $# > 7 )); then
  echo "usage: congestion BLOCK_FILE PATCHED_ODB ROUTE_TXT OUT_FILE [ADJUSTMENT [REPORT_TXT [ROUTER_REPORT]]]" >&2
  exit 2
fi
extra=
(( $# >= 6 )) && extra+=" -report [list $(realpath "$6")]"
(( $# >= 7 )) && extra+=" -router_report [list $(realpath -m "$7")]"
root=$(cd "$(dirname "$0")/../.." && pwd)
script=$(mktemp --suffix=.tcl)
trap 'rm -f "$script"' EXIT
cat > "$script" <<TCL
lappend auto_path [list $root/tcl]
package require eco
if { [catch {
  eco::read_block [list $(realpath "$1")]
  read_db [list $(realpath "$2")]
  eco::patch_congestion -route [list $(realpath "$3")] -out [list $(realpath -m "$4")] -adjustment ${5:-0}$extra
} message] } {
  puts stderr \$message
  exit 1
}
TCL
openroad -no_init -no_splash -exit -threads 4 "$script"
