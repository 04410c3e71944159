#!/usr/bin/env bash
# Compares the wires and vias of every clock, dont-touch and special net of a
# patched database with the start's. Exits 1 on any difference.
# usage: check_clock_wires BLOCK_FILE START_ODB PATCHED_ODB
set -euo pipefail
if (( $# != 3 )); then
  echo "usage: check_clock_wires BLOCK_FILE START_ODB PATCHED_ODB" >&2
  exit 2
fi
root=$(cd "$(dirname "$0")/../.." && pwd)
block=$(realpath "$1")
start=$(realpath "$2")
patched=$(realpath "$3")
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
cat > "$work/check.tcl" <<TCL
lappend auto_path [list $root/tcl]
package require eco
if { [catch {
  eco::open_block [list $block] -odb [list $start]
  eco::check_clock_wires [list $start] [list $patched] [list $work]
} message] } {
  puts stderr \$message
  exit 1
}
TCL
openroad -no_init -no_splash -exit -threads 1 "$work/check.tcl" 2>&1 | grep -v '^\[WARNING STA-1\(111\|212\|140\)\]'
exit "${PIPESTATUS[0]}"
