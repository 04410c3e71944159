#!/usr/bin/env bash
# Test of scripts/eco/margin_moves on the hand-made engine folders of
# tests/cases/margin_moves, whose answers are worked out in the checks below.
# ECO_TEST_WORK names the work folder.
set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
cases=$root/tests/cases/margin_moves
script=$root/scripts/eco/margin_moves
work=$(realpath -m "${ECO_TEST_WORK:-$root/build/margin-moves-test}")
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0
pass() { echo "PASS $1"; passed=$((passed + 1)); }
fail() { echo "FAIL $1: $2"; failed=$((failed + 1)); }

# Sorted edges that one mapping's lines name as past the margin.
past_edges() {
  awk -v label="$2" '$1 == "past" && $2 == label { print $3, $4, $5 }' "$1" | sort | paste -sd, -
}
edge_count() {
  awk -v label="$2" '$1 == "edges" && $2 == label { print $3 "/" $5 }' "$1"
}

# PLAIN AGAINST MARGIN AT 0.5
# plain: M2 2 1 (4+2 > 5), M3 2 1 (2+3 > floor(4.5)) and M4 5 6 (1+3 > 3) are
# past, M2 1 1 (3+2) and M4 5 5 (0+3) sit exactly at the limit. M3 2 1 is
# taken by two nets and is one edge.
out=$work/half.txt
if "$script" 0.5 "$cases/plain" "$cases/margin" > "$out" 2> "$work/half.log"; then
  pass run
else
  fail run "exit $?: $(tail -2 "$work/half.log")"
fi
got=$(past_edges "$out" plain)
[[ $got == "M2 2 1,M3 2 1,M4 5 6" ]] && pass plain_past || fail plain_past "got '$got'"
got=$(edge_count "$out" plain)
[[ $got == "5/3" ]] && pass plain_edges || fail plain_edges "edges/past '$got', expected 5/3"
got=$(past_edges "$out" margin)
[[ $got == "M4 6 5" ]] && pass margin_past || fail margin_past "got '$got'"
got=$(edge_count "$out" margin)
[[ $got == "5/1" ]] && pass margin_edges || fail margin_edges "edges/past '$got', expected 5/1"
got=$(awk '$1 == "past" && $2 == "plain" && $3 == "M3" && $4 == 2 && $5 == 1' "$out" | wc -l)
[[ $got == 1 ]] && pass shared_edge_once || fail shared_edge_once "M3 2 1 written $got times"

# CELLS
# Same in both lists: spare_g1_nand, eco_p1_c1. Moved: eco_p1_c2 (site),
# eco_p2_c1 (master), eco_p2_c3 (site), spare_g2_inv (plain only) and
# spare_g5_inv (margin only).
got=$(awk '$1 == "cells" && $2 == "same" { print $3, $5 }' "$out")
[[ $got == "2 5" ]] && pass cell_counts || fail cell_counts "same and moved '$got', expected '2 5'"
got=$(awk '$1 == "moved" { print $2 }' "$out" | sort | paste -sd, -)
[[ $got == "eco_p1_c2,eco_p2_c1,eco_p2_c3,spare_g2_inv,spare_g5_inv" ]] && pass moved_cells ||
  fail moved_cells "got '$got'"
problems=$(awk '
  $1 == "moved" && $2 == "spare_g2_inv" { left = $0 ~ /INVx1_ASAP7_75t_R.*->/ && $0 !~ /->.*INVx1_ASAP7_75t_R/ }
  $1 == "moved" && $2 == "spare_g5_inv" { right = $0 ~ /->.*INVx1_ASAP7_75t_R/ && $0 !~ /INVx1_ASAP7_75t_R.*->/ }
  $1 == "moved" && $2 == "eco_p2_c1" { master = $0 ~ /BUFx2_ASAP7_75t_R.*->.*BUFx4_ASAP7_75t_R/ }
  END {
    if (!left) print "spare_g2_inv is not shown on the plain side alone"
    if (!right) print "spare_g5_inv is not shown on the margin side alone"
    if (!master) print "eco_p2_c1 does not show BUFx2 -> BUFx4"
  }' "$out")
[[ -z $problems ]] && pass one_sided_cells || fail one_sided_cells "$(echo "$problems" | head -2)"
problems=$(for side in plain margin; do
  want=$(grep '^cells ' "$cases/$side/report.txt")
  grep -qxF "margin_moves/$side $want" "$out" || echo "no '$want' for $side"
done)
[[ -z $problems ]] && pass report_cells || fail report_cells "$problems"

# ROUNDING
# The limit is floor((1 - MARGIN) * CAPACITY) in exact arithmetic, so at 0.9
# a capacity of 10 allows 1 track and a capacity of 5 none, and at 0.8 a
# capacity of 5 allows 1. Both products fall just short of the integer in
# binary floating point.
for check in "0.9|M2 1 0,M4 1 1|4/2" "0.8||4/0" "0||4/0"; do
  IFS='|' read -r margin want_edges want_count <<< "$check"
  "$script" "$margin" "$cases/rounding" "$cases/rounding" > "$work/round_$margin.txt" 2>&1
  got=$(past_edges "$work/round_$margin.txt" plain)
  count=$(edge_count "$work/round_$margin.txt" plain)
  if [[ $got == "$want_edges" && $count == "$want_count" ]]; then
    pass "rounding_$margin"
  else
    fail "rounding_$margin" "past '$got' edges/past '$count', expected '$want_edges' $want_count"
  fi
done

# BAD INPUT
mkdir -p "$work/no_report"
cp "$cases/margin/route.txt" "$cases/margin/changes.eco" "$work/no_report/"
if "$script" 0.5 "$cases/plain" "$work/no_report" > "$work/no_report.txt" 2> "$work/no_report.log"; then
  fail refuses_missing_file "exit 0"
elif ! grep -q 'report.txt' "$work/no_report.log"; then
  fail refuses_missing_file "no message naming the file: $(head -1 "$work/no_report.log")"
else
  pass refuses_missing_file
fi
mkdir -p "$work/old_route"
cp "$cases/margin/"* "$work/old_route/"
sed -i 1d "$work/old_route/route.txt"
if "$script" 0.5 "$work/old_route" "$cases/margin" > /dev/null 2> "$work/old_route.log"; then
  fail refuses_unversioned_route "exit 0"
elif [[ ! -s "$work/old_route.log" ]]; then
  fail refuses_unversioned_route "no message"
else
  pass refuses_unversioned_route
fi

# The engine takes a margin of at least 0 and below 1 and refuses others.
for margin in 1 -0.2 half; do
  if "$script" "$margin" "$cases/plain" "$cases/margin" > /dev/null 2> "$work/bad_margin.log"; then
    fail "refuses_margin_$margin" "exit 0"
  elif [[ ! -s "$work/bad_margin.log" ]]; then
    fail "refuses_margin_$margin" "no message"
  else
    pass "refuses_margin_$margin"
  fi
done

echo "$passed passed, $failed failed"
(( failed == 0 ))
