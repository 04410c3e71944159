#!/usr/bin/env bash
# usage: export BLOCK_FILE OUT_DIR
set -euo pipefail
if (( $# != 2 )); then
  echo "usage: export BLOCK_FILE OUT_DIR" >&2
  exit 2
fi
root=$(cd "$(dirname "$0")/../.." && pwd)
script=$(mktemp --suffix=.tcl)
trap 'rm -f "$script"' EXIT
cat > "$script" <<TCL
lappend auto_path [list $root/tcl]
package require eco
if { [catch {
  eco::open_block [list $(realpath "$1")]
  eco::export -out [list $(realpath -m "$2")]
} message] } {
  puts stderr \$message
  exit 1
}
TCL
exec openroad -no_init -no_splash -exit -threads 4 "$script"
