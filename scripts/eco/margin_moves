#!/usr/bin/env bash
# usage: margin_moves MARGIN PLAIN_ENGINE_DIR MARGIN_ENGINE_DIR
# Where a routing margin moved a patch: the gcell edges of each mapping's
# routes that fill past the share the margin leaves, and the patch cells
# whose master or site differ between the two change lists.
set -euo pipefail
if (( $# != 3 )); then
  echo "usage: margin_moves MARGIN PLAIN_ENGINE_DIR MARGIN_ENGINE_DIR" >&2
  exit 2
fi
margin=$1
if ! awk -v margin="$margin" 'BEGIN { exit !(margin ~ /^[0-9]*\.?[0-9]+$/ && margin + 0 < 1) }'; then
  echo "margin_moves: a margin is a number from 0 up to 1, got '$margin'" >&2
  exit 2
fi
for dir in "$2" "$3"; do
  for file in route.txt changes.eco report.txt; do
    [[ -f $dir/$file ]] || { echo "margin_moves: $dir/$file does not exist" >&2; exit 1; }
  done
  [[ $(head -n 1 "$dir/route.txt") == "celje-eco-route 1" ]] ||
    { echo "margin_moves: $dir/route.txt is not a celje-eco-route 1 file" >&2; exit 1; }
done

# EDGES PAST THE MARGIN
# An edge is past the margin where its usage and the patch's demand exceed
# floor((1 - MARGIN) * CAPACITY), the engine's rule.
past() {
  awk -v margin="$margin" -v label="$2" '
    $1 == "edge" { key = $4 " " $5 " " $6; capacity[key] = $7; usage[key] = $8; demand[key] = $9; nets[key] = nets[key] " " $3 }
    END {
      count = 0; past = 0
      for (key in capacity) {
        count++
        if (usage[key] + demand[key] > int((1 - margin) * capacity[key] + 1e-9)) {
          past++
          printf "past %s %s capacity %d usage %d demand %d nets%s\n", label, key, capacity[key], usage[key], demand[key], nets[key] | "sort"
        }
      }
      close("sort")
      printf "edges %s %d past %d\n", label, count, past
    }' "$1"
}
echo "margin $margin"
past "$2/route.txt" plain
past "$3/route.txt" margin

# CELLS
cells() {
  awk '$1 == "add_cell" { print $3, $4, $5, $6, $7 } $1 == "use_spare" { print $3, $4, "spare", "-" }' "$1" | sort
}
join -a 1 -a 2 -e none -o 0,1.2,1.3,1.4,2.2,2.3,2.4 <(cells "$2/changes.eco") <(cells "$3/changes.eco") |
  awk '{ if ($2 != $5 || $3 != $6 || $4 != $7) { moved++; printf "moved %s %s %s %s -> %s %s %s\n", $1, $2, $3, $4, $5, $6, $7 } else same++ }
       END { printf "cells same %d moved %d\n", same + 0, moved + 0 }'
for dir in "$2" "$3"; do
  grep -m1 '^cells ' "$dir/report.txt" | sed "s|^|$(basename "$(dirname "$dir")")/$(basename "$dir") |"
done
