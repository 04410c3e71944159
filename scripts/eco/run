#!/usr/bin/env bash
# usage: run BLOCK_FILE REVISED_NETLIST OUT_DIR [START_ODB] [ENGINE]
set -euo pipefail
if (( $# < 3 || $# > 5 )); then
  echo "usage: run BLOCK_FILE REVISED_NETLIST OUT_DIR [START_ODB] [ENGINE]" >&2
  exit 2
fi
root=$(cd "$(dirname "$0")/../.." && pwd)
options="-block [list $(realpath "$1")] -revised [list $(realpath "$2")] -out [list $(realpath -m "$3")]"
if (( $# >= 4 )) && [[ -n "$4" ]]; then
  options+=" -start [list $(realpath "$4")]"
fi
if (( $# == 5 )); then
  options+=" -engine [list $(realpath "$5")]"
fi
script=$(mktemp --suffix=.tcl)
trap 'rm -f "$script"' EXIT
cat > "$script" <<TCL
lappend auto_path [list $root/tcl]
package require eco
if { [catch { eco::run $options } message] } {
  puts stderr \$message
  exit 1
}
TCL
openroad -no_init -no_splash -exit -threads 1 "$script"
