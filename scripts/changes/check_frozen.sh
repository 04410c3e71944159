#!/usr/bin/env bash
# Usage: check_frozen.sh [ROOT]
set -uo pipefail
root=${1:-$(cd "$(dirname "$0")/../.." && pwd)}
list=tests/cases/changes.sha256
[[ -s $root/$list ]] || { echo "check_frozen: no checksum list $root/$list"; exit 1; }
status=0

# LISTED FILES
(cd "$root" && sha256sum --check --strict --quiet "$list") || status=1

# UNLISTED PATCHES
patches=$(cd "$root" && find tests/cases -path '*/changes/*.patch' -type f | sort)
[[ -n $patches ]] || { echo "check_frozen: no change patches under $root/tests/cases"; status=1; }
for patch in $patches; do
  awk -v file="$patch" '$2 == file {found = 1} END {exit !found}' "$root/$list" ||
    { echo "check_frozen: $patch is not in $list"; status=1; }
done

[[ $status -eq 0 ]] && echo "check_frozen: $(grep -c . "$root/$list") files match $list"
exit $status
