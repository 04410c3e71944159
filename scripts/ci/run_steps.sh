#!/usr/bin/env bash
# Runs the test steps of tests/ci_steps.tsv, one stage after another and the
# steps of a stage side by side, then checks the outcome against the list of
# known misses. A listed miss that passes is an error too, so the list stays true.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
steps=${1:-$root/tests/ci_steps.tsv}
misses=${2:-$root/tests/known_misses.tsv}
logs=$root/build/ci
mkdir -p "$logs"
start=$(date +%s)

# STEPS
declare -A outcome seconds
stages=$(grep -v '^#' "$steps" | awk -F'\t' 'NF>=3 {print $2}' | sort -un)
for stage in $stages; do
  pids=()
  names=()
  while IFS=$'\t' read -r name step_stage command; do
    [[ -z "$name" || "$name" == \#* || "$step_stage" != "$stage" ]] && continue
    (
      step_start=$(date +%s)
      cd "$root" && bash -c "$command" >"$logs/$name.log" 2>&1
      code=$?
      echo "$code $(( $(date +%s) - step_start ))" >"$logs/$name.result"
    ) &
    pids+=($!)
    names+=("$name")
  done <"$steps"
  wait "${pids[@]}" 2>/dev/null
  for name in "${names[@]}"; do
    read -r code took <"$logs/$name.result" || { code=99; took=0; }
    outcome[$name]=$code
    seconds[$name]=$took
  done
done

# VERDICT
failed=0
printf '%-28s %-6s %6s  %s\n' step result secs note
for name in $(printf '%s\n' "${!outcome[@]}" | sort); do
  listed=$(awk -F'\t' -v n="$name" '$1==n {print $2}' "$misses" 2>/dev/null)
  code=${outcome[$name]}
  if [[ $code -eq 0 && -z "$listed" ]]; then
    result=pass; note=
  elif [[ $code -ne 0 && -n "$listed" ]]; then
    result=miss; note="known: $listed"
  elif [[ $code -eq 0 ]]; then
    result=ERROR; note="listed as a known miss but passed: remove it from the list"; failed=1
  else
    result=FAIL; note="see build/ci/$name.log"; failed=1
    tail -n 30 "$logs/$name.log" | sed "s/^/  $name: /"
  fi
  printf '%-28s %-6s %6s  %s\n' "$name" "$result" "${seconds[$name]}" "$note"
done
while IFS=$'\t' read -r name reason; do
  [[ -z "$name" || "$name" == \#* ]] && continue
  if [[ -z "${outcome[$name]+x}" ]]; then
    echo "known miss $name names no step"; failed=1
  fi
done < <(cat "$misses" 2>/dev/null)
echo "wall time $(( $(date +%s) - start )) s"
exit $failed
