#!/usr/bin/env bash
# usage: export BLOCK_FILE OUT_DIR [ODB]
set -euo pipefail
if (( $# < 2 || $# > 3 )); then
  echo "usage: export BLOCK_FILE OUT_DIR [ODB]" >&2
  exit 2
fi
root=$(cd "$(dirname "$0")/../.." && pwd)
block=$(realpath "$1")
out=$(realpath -m "$2")
odb=
if (( $# == 3 )); then
  odb="-odb [list $(realpath "$3")]"
fi
script=$(mktemp --suffix=.tcl)
trap 'rm -f "$script"' EXIT
cat > "$script" <<TCL
lappend auto_path [list $root/tcl]
package require eco
if { [catch {
  eco::open_block [list $block] $odb
  eco::export -out [list $out]
} message] } {
  puts stderr \$message
  exit 1
}
TCL
openroad -no_init -no_splash -exit -threads 4 "$script"
