#!/usr/bin/env bash
# usage: combine_patches BLOCK DROP OUT
# Writes one patch with every change of the drop, applied in the order of the
# block's changes.tsv. A pair that does not apply on top of the others stops it.
set -euo pipefail
if (( $# != 3 )); then
  echo "usage: combine_patches BLOCK drop1|drop2 OUT" >&2
  exit 2
fi
root=$(cd "$(dirname "$0")/../.." && pwd)
block=$1
drop=$2
out=$3
names=$("$root/scripts/eco/change_names" "$block" "$drop")

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
mkdir -p "$work/a/tests/cases" "$work/b/tests/cases"
cp -r "$root/tests/cases/$block" "$work/a/tests/cases/"
cp -r "$root/tests/cases/$block" "$work/b/tests/cases/"
for name in $names; do
  if ! patch -p1 -s -d "$work/b" --no-backup-if-mismatch < "$root/tests/cases/$block/changes/$name.patch" > "$work/patch.log" 2>&1; then
    echo "combine_patches: $name does not apply on top of the changes before it: $(tail -n 1 "$work/patch.log")" >&2
    exit 1
  fi
done

# Only the RTL counts, so the changes folder itself is left out.
# File dates are dropped from the headers, so the patch follows the RTL alone.
(cd "$work" && diff -ruN -x changes a/tests/cases/$block b/tests/cases/$block) > "$work/combined.patch" || [[ $? == 1 ]]
sed -E 's/^(---|\+\+\+) ([^\t]+)\t.*/\1 \2/' "$work/combined.patch" > "$out.tmp"
if [[ ! -s $out.tmp ]]; then
  echo "combine_patches: the $drop changes of $block make no difference together" >&2
  rm -f "$out.tmp"
  exit 1
fi
mv "$out.tmp" "$out"
echo "combine_patches: $(echo "$names" | wc -l) changes in $out: $(echo "$names" | paste -sd ' ')"
