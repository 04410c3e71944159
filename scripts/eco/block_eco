#!/usr/bin/env bash
# usage: block_eco BLOCK SIZE CHANGE [--patch FILE] [--start FLOW_DIR] [--threads N] [--name NAME]
#                  [--route-margin FRACTION] [--keep-out X0 Y0 X1 Y1]...
# The whole script sits in one block, which bash reads before it runs any of
# it, so that editing the file never disturbs an ECO in progress.
{
set -uo pipefail
if (( $# < 3 )); then
  echo "usage: block_eco BLOCK SIZE CHANGE [--patch FILE] [--start FLOW_DIR] [--threads N] [--name NAME]" \
    "[--route-margin FRACTION] [--keep-out X0 Y0 X1 Y1]..." >&2
  exit 2
fi
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
block=$1
size=$2
change=$3
shift 3
patch_file=$root/tests/cases/$block/changes/$change.patch
start_dir=
threads=${ECO_THREADS:-4}
name=$change
route_options=()
while (( $# )); do
  case $1 in
    --patch) patch_file=$(realpath -ms "$2"); shift 2 ;;
    --start) start_dir=$2; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    --name) name=$2; shift 2 ;;
    --route-margin) route_options+=("$1" "$2"); shift 2 ;;
    --keep-out)
      (( $# >= 5 )) || { echo "block_eco: --keep-out takes four numbers" >&2; exit 2; }
      route_options+=("${@:1:5}"); shift 5 ;;
    *) echo "block_eco: unknown argument $1" >&2; exit 2 ;;
  esac
done
engine=$(realpath -ms "${ECO_ENGINE:-$root/build/engine/eco_engine}")

case $block in
  fft)
    flow=$root/flow/scripts/fft_flow.sh
    top=fft_top
    platform_results=results/asap7/fft/base
    ;;
  *) echo "block_eco: no block flow is known for '$block'" >&2; exit 2 ;;
esac
case $size in
  reduced|full) ;;
  *) echo "block_eco: unknown size '$size' (reduced or full)" >&2; exit 2 ;;
esac

out=$root/build/eco/$block-$size/$name
mkdir -p "$out/bars" "$out/steps" "$out/.bin"
# Two runs of one ECO would write over each other's stages.
exec 7> "$out/.lock"
if ! flock -n 7; then
  echo "block_eco: another run of $change holds ${out#$root/}" >&2
  exit 2
fi
rm -f "$out/bars/"*.tsv "$out/info.txt"
started=$(date +%s)

# RECORDING
bar() {
  local file=$1 result=$2 name=$3
  shift 3
  printf '%s\t%s\t%s\n' "$result" "$name" "$*" >> "$out/bars/$file.tsv"
}
info() {
  printf '%s\t%s\n' "$1" "$2" >> "$out/info.txt"
}
finish() {
  info wall_seconds "$(( $(date +%s) - started ))"
  scripts/eco/record "$out"
  exit $?
}
tree_sum() {
  (cd "$root" && find "$@" -type f ! -name '*.pyc' | LC_ALL=C sort | xargs sha256sum) | sha256sum | cut -c1-16
}
file_sum() {
  sha256sum < "$1" | cut -c1-16
}
# At full size an apply's route child peaks near 16 GB and a signoff run near
# 9 GB, so each heavy step starts only once that much memory is free, and so
# does every apply of the closure loop (ECO_MEMORY_GB, read by scripts/eco/apply).
source "$root/scripts/eco/memory_gate"
[[ $size == full ]] && export ECO_MEMORY_GB=14
if [[ $size != full ]]; then
  wait_for_memory() { :; }
fi
# A stage is kept while the hash of its inputs is the one recorded when it
# last finished.
kept() {
  [[ -f $out/steps/$1.inputs && $(cat "$out/steps/$1.inputs") == "$2" ]]
}

info block "$block"
info size "$size"
info change "$change"
(( ${#route_options[@]} )) && info route_options "${route_options[*]}"
info commit "$(git -C "$root" describe --always --dirty --abbrev=12 2>/dev/null || echo unknown)"
info date "$(date -u '+%Y-%m-%d %H:%M UTC')"
info run "${out#$root/}"

# Each tool process of a stage is timed on its own, so that route and
# extraction inside apply and each signoff run get their figures. An
# openroad process gets its own high-water mark, because the peak that time
# reports also covers every child it waited for (apply waits for its route).
# A signoff run gets the peak of its largest tool process, which is that one.
real=$(command -v openroad) || { echo "block_eco: openroad is not installed" >&2; exit 2; }
cat > "$out/.bin/openroad" <<WRAPPER
#!/usr/bin/env bash
parent=\$(tr '\\0' ' ' < /proc/\$PPID/cmdline 2>/dev/null)
began=\$(date +%s.%N)
"$real" "\$@" <&0 &
pid=\$!
trap 'kill \$pid 2>/dev/null' TERM INT
peak=0
while kill -0 \$pid 2>/dev/null; do
  mark=\$(awk '/^VmHWM/ { print \$2 }' /proc/\$pid/status 2>/dev/null)
  [[ -n \$mark ]] && peak=\$mark
  sleep 0.5
done
wait \$pid
status=\$?
printf '%.2f\t%s\topenroad\t%s | %s\n' "\$(echo "\$(date +%s.%N) - \$began" | bc)" "\$peak" "\$*" "\$parent" >> "\${ECO_PROCESS_LOG:-/dev/null}"
exit \$status
WRAPPER
real=$(command -v signoff) || { echo "block_eco: signoff is not installed" >&2; exit 2; }
cat > "$out/.bin/signoff" <<WRAPPER
#!/usr/bin/env bash
parent=\$(tr '\\0' ' ' < /proc/\$PPID/cmdline 2>/dev/null)
words="\$* | \$parent"
exec /usr/bin/time -a -o "\${ECO_PROCESS_LOG:-/dev/null}" -f "%e	%M	signoff	\${words//%/%%}" "$real" "\$@"
WRAPPER
chmod +x "$out/.bin/openroad" "$out/.bin/signoff"
timed() {
  local step=$1
  shift
  : > "$out/steps/$step.processes"
  ECO_PROCESS_LOG=$out/steps/$step.processes PATH=$out/.bin:$PATH \
    /usr/bin/time -o "$out/steps/$step.time" -f "%e %M" "$@"
}

# START
# The start is the finished flow folder of the block's current inputs unless
# one is named. It must have been built from the RTL that the change patches.
default_start=$("$flow" dir "$size")
start_dir=$(realpath -ms "${start_dir:-$default_start}")
results=$start_dir/$platform_results
start_odb=$results/6_final.odb
info start "${start_dir#$root/}"
if [[ ! -f $start_dir/complete || ! -f $start_odb ]]; then
  bar start FAIL start "no finished block in ${start_dir#$root/}; run make $block-$size"
  finish
fi
rtl_dir=$root/tests/cases/$block
built=$(grep -E "^[0-9a-f]{64} tests/cases/$block/" "$start_dir/manifest.txt" | LC_ALL=C sort)
current=$(for file in $("$root/flow/$block/rtl_files.sh" "$rtl_dir") "$rtl_dir/$size.params"; do
  echo "$(sha256sum < "$file" | cut -c1-64) ${file#$root/}"
done | LC_ALL=C sort)
if [[ $built != "$current" ]]; then
  drift=$(diff <(echo "$built") <(echo "$current") | sed -n 's/^[<>] [0-9a-f]* //p' | LC_ALL=C sort -u | tr '\n' ' ')
  bar start FAIL start "the start was built from other RTL than the tree's: ${drift% }"
  finish
fi
if [[ $start_dir != "$default_start" ]]; then
  others=$(while read -r sum path; do
    [[ $path == tests/cases/* ]] && continue
    [[ -f $root/$path && $(sha256sum < "$root/$path" | cut -c1-64) == "$sum" ]] || echo "$path"
  done < <(grep -E '^[0-9a-f]{64} ' "$start_dir/manifest.txt") | paste -sd ' ')
  info note "The start was named on the command line. Flow files that differ from the ones it was built with: ${others:-none}."
fi
bar start PASS start "${start_dir#$root/}"
start_sum=$(file_sum "$start_odb")

# PATCHED RTL
tree=$out/tree
rm -rf "$tree"
mkdir -p "$tree/tests/cases"
cp -r "$rtl_dir" "$tree/tests/cases/"
info patch "${patch_file#$root/}"
if [[ ! -f $patch_file ]]; then
  bar patch FAIL patch "no patch ${patch_file#$root/}"
  finish
fi
if ! patch -p1 -s -d "$tree" --dry-run < "$patch_file" > "$out/patch.log" 2>&1 ||
   ! patch -p1 -s -d "$tree" --no-backup-if-mismatch < "$patch_file" >> "$out/patch.log" 2>&1; then
  bar patch FAIL patch "does not apply to tests/cases/$block: $(tail -n 1 "$out/patch.log")"
  finish
fi
bar patch PASS patch "applies to tests/cases/$block"

# REVISED NETLIST
# The block's own RTL must synthesise to the start's netlist with today's
# settings, or the revised netlist would not be mapped like the block. Its
# synthesis is shared by every ECO of the start, hence the lock.
mkdir -p build/eco/.locks
flock "build/eco/.locks/synth-$block-$size.lock" "$flow" synth "$size" > "$out/synth_block.out" 2> "$out/synth_block.log" &
block_synth_pid=$!
synth_dir=$(FFT_RTL_DIR=$tree/tests/cases/$block "$flow" dir "$size")
if [[ -f ${synth_dir/-$size-/-$size-synth-}/complete ]]; then
  info synth_reused yes
fi
if revised=$(timed synth env FFT_RTL_DIR="$tree/tests/cases/$block" NUM_CORES="$threads" "$flow" synth "$size" 2> "$out/synth.log"); then
  bar synth PASS synth "${revised#$root/}"
else
  bar synth FAIL synth "ORFS synthesis of the patched RTL failed: $(tail -n 1 "$out/synth.log")"
  wait "$block_synth_pid"
  finish
fi
# Source attributes name the checkout's own path, so they are left out.
logic_of() {
  sed -E 's/\(\*.*\*\)//g' "$1" | grep -v '^[[:space:]]*$'
}
if ! wait "$block_synth_pid"; then
  bar synth FAIL mapping "ORFS synthesis of the block's own RTL failed: $(tail -n 1 "$out/synth_block.log")"
elif diff -q <(logic_of "$(cat "$out/synth_block.out")") <(logic_of "$results/1_2_yosys.v") > /dev/null; then
  bar synth PASS mapping "the block's own RTL synthesises to the start's netlist"
else
  bar synth FAIL mapping "the block's own RTL no longer synthesises to the start's netlist ($(cat "$out/synth_block.out") against ${results#$root/}/1_2_yosys.v), so the revised netlist is not mapped like the block"
fi
info revised "${revised#$root/}"
revised_sum=$(file_sum "$revised")

# BLOCK DESCRIPTION
params=$rtl_dir/$size.params
rtl_files=$("$root/flow/$block/rtl_files.sh" "$rtl_dir")
flow_vars=(FFT_SIZE="$size" FFT_PARAMS="$params" FFT_RTL_FILES="$(echo $rtl_files)")
mode_args=()
for mode in func io; do
  mode_args+=(--mode "$mode" "$root/flow/$block/$block.sdc" --mode-env "$mode" "SIGNOFF_MODE=$mode" --mode-env "$mode" "FFT_SIZE=$size")
done
if ! scripts/eco/orfs_block --config "$root/flow/$block/config.mk" --work "$start_dir" --out "$out/block.cfg" \
     "${mode_args[@]}" --setup slow --hold fast --extra-corner typ TC_NLDM_LIB_FILES \
     --judge-corner slow=SS --judge-corner fast=FF --judge-corner typ=TT "${flow_vars[@]}" > "$out/block.log" 2>&1; then
  bar eco FAIL eco "no block description: $(tail -n 1 "$out/block.log")"
  finish
fi
block_sum=$(file_sum "$out/block.cfg")
echo "threads $threads" >> "$out/block.cfg"

# NOISE BAND
# The closure loop and the judges both need the start's band. A start that
# the flow rebuilds byte for byte (CI's reduced block) takes the band
# measured once on it and committed under its checksum. A band still being
# measured holds its lock, and is waited for.
# A committed band is named by the checksum of the start's DEF and netlist:
# the flow has rebuilt the same layout into a database that differed in 156
# bytes, so the database's own checksum names only the starts before that.
band=$start_dir/noise/band.tsv
[[ -f $start_dir/noise/.lock ]] && flock -s "$start_dir/noise/.lock" true
layout_sum=$(cat "$(dirname "$start_odb")/6_final.def" "$(dirname "$start_odb")/6_final.v" 2>/dev/null | sha256sum | cut -c1-16)
[[ -f $band ]] || band=$root/tests/cases/$block/bands/layout-$layout_sum.tsv
[[ -f $band ]] || band=$root/tests/cases/$block/bands/$start_sum.tsv
band_args=()
if [[ -f $band ]]; then
  info band "${band#$root/}"
  band_args=(--band "$band")
else
  bar band FAIL noise_band "no noise band measured for this start (neither ${start_dir#$root/}/noise/band.tsv nor tests/cases/$block/bands/layout-$layout_sum.tsv or $start_sum.tsv), so WNS and TNS cannot be judged and the closure loop holds every endpoint to its start slack"
  band=$out/no_band.tsv
  echo "# no noise band measured for ${start_dir#$root/}" > "$band"
fi

# ECO AND BASELINE
# The baseline reads only the start and the revised netlist, so it runs
# beside the ECO.
eco_inputs=$(echo "$start_sum $revised_sum $block_sum $(file_sum "$engine" 2>/dev/null) $(file_sum "$band")" \
  "$(tree_sum tcl/eco scripts/eco/run scripts/eco/export scripts/eco/apply scripts/eco/check_clock_wires)" \
  "${route_options[*]}" | sha256sum | cut -c1-16)
run_eco() {
  if kept eco "$eco_inputs" && [[ -f $out/eco/final/eco.odb ]]; then
    info kept eco
    return 0
  fi
  rm -f "$out/steps/eco.inputs"
  # The loop holds its fixes to half the baseline's count once the baseline,
  # which runs beside it, has written it.
  timed eco scripts/eco/run "$out/block.cfg" "$revised" "$out/eco" "$start_odb" "$engine" "${band_args[@]}" \
    --baseline "$out/baseline/baseline.tsv" --dont-use "$(sed -n 's/^arg DONT_USE_CELLS=//p' "$start_dir/manifest.txt")" \
    "${route_options[@]}" > "$out/eco.log" 2>&1
  local status=$?
  (( status == 0 )) && echo "$eco_inputs" > "$out/steps/eco.inputs"
  return $status
}

baseline_inputs=$(echo "$start_sum $revised_sum $(file_sum "$engine" 2>/dev/null) $(tree_sum scripts/baseline flow/$block)" | sha256sum | cut -c1-16)
run_baseline() {
  if kept baseline "$baseline_inputs" && [[ -f $out/baseline/baseline.tsv ]]; then
    info kept baseline
    return 0
  fi
  rm -f "$out/steps/baseline.inputs" "$out/baseline/baseline.tsv"
  wait_for_memory 6
  # The start flow's own command line, as scripts/baseline/block_baseline
  # builds it, so the repair steps see the flow's dont-use list and margins.
  local flow_make="make -s -C $start_dir -f $FLOW_HOME/Makefile DESIGN_CONFIG=$root/flow/$block/config.mk WORK_HOME=$start_dir"
  flow_make+=" FFT_SIZE=$size FFT_PARAMS=$params FFT_RTL_FILES='$(echo $rtl_files)' NUM_CORES=$threads"
  flow_make+=" 'DONT_USE_CELLS=*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*'"
  timed baseline scripts/baseline/baseline --block "$block" --change "$change" --engine "$engine" \
    --odb "$start_odb" --sdc "$results/6_final.sdc" --start-netlist "$results/1_2_yosys.v" \
    --revised "$revised" --top "$top" --flow-make "$flow_make" --out "$out/baseline" > "$out/baseline.log" 2>&1
  local status=$?
  (( status == 0 )) && echo "$baseline_inputs" > "$out/steps/baseline.inputs"
  return $status
}

# REPLAYS AHEAD
# A full-size apply takes hours, so each round's list is replayed beside the
# closure loop as soon as that round's apply has finished, and the replay of
# the kept round is then usually done when the loop ends. The replay applies
# its own copy of the list, since a resumed loop may make the round again.
final=$out/eco/final
ahead=$out/replays
replay_inputs() {
  echo "$start_sum $(file_sum "$1") $block_sum" "$(tree_sum tcl/eco scripts/eco/apply)" | sha256sum | cut -c1-16
}
replay_ahead() {
  local -A started=()
  local round list pid stem kept_sum
  while :; do
    [[ -f $ahead/.stop ]] && break
    for round in "${!started[@]}"; do
      pid=${started[$round]}
      [[ $pid == done ]] && continue
      kill -0 "$pid" 2> /dev/null && continue
      wait "$pid"
      started[$round]=done
    done
    # steps.txt is written afresh by each run, so an apply that it lists
    # ran or was kept in this one.
    [[ $out/eco/steps.txt -nt $ahead/.started ]] || { sleep 5; continue; }
    for round in $(awk '$1 ~ /^apply[0-9]+$/ && $NF != "failed" { print "round" substr($1, 6) }' "$out/eco/steps.txt"); do
      list=$out/eco/$round/engine/changes.eco
      [[ -f $list && -z ${started[$round]:-} ]] || continue
      stem=$ahead/$round
      if [[ -f $stem/eco.odb && -f $stem.changes && $(cat "$stem.inputs" 2>/dev/null) == "$(replay_inputs "$stem.changes")" ]] &&
         cmp -s "$list" "$stem.changes"; then
        started[$round]=done
        continue
      fi
      rm -rf "$stem" "$stem.partial" "$stem.inputs"
      cp "$list" "$stem.changes"
      # The replay records its own inputs when it ends well, so that a run
      # stopped meanwhile keeps it. It must not hold the ECO's lock (fd 7).
      ECO_PROCESS_LOG=$stem.processes PATH=$out/.bin:$PATH setsid bash -c \
        '/usr/bin/time -o "$1.time" -f "%e %M" scripts/eco/apply "$2" "$1.changes" "$3" "$1" > "$1.log" 2>&1 &&
         echo "$4" > "$1.inputs"' replay "$stem" "$out/block.cfg" "$start_odb" "$(replay_inputs "$stem.changes")" 7>&- &
      started[$round]=$!
      echo "$!" > "$stem.pid"
    done
    sleep 20
  done

  # Only the replay of the kept list goes on; the others are stopped.
  kept_sum=$([[ -f $final/changes.eco ]] && file_sum "$final/changes.eco")
  for round in "${!started[@]}"; do
    pid=${started[$round]}
    [[ $pid == done ]] && continue
    stem=$ahead/$round
    if [[ -n $kept_sum && $(file_sum "$stem.changes") == "$kept_sum" ]]; then
      wait "$pid"
    else
      kill -- -"$pid" 2> /dev/null
      wait "$pid" 2> /dev/null
    fi
  done
  touch "$ahead/.done"
}

# The replay made ahead of the kept list becomes the replay of the run.
take_replay_ahead() {
  [[ -f $final/changes.eco ]] || return
  local stem inputs
  inputs=$(replay_inputs "$final/changes.eco")
  for stem in "$ahead"/round*.changes; do
    stem=${stem%.changes}
    if [[ -f $stem/eco.odb && $(cat "$stem.inputs" 2>/dev/null) == "$inputs" ]] && cmp -s "$stem.changes" "$final/changes.eco"; then
      rm -rf "$out/replay"
      mv "$stem" "$out/replay"
      cp "$stem.log" "$out/replay.log"
      cp "$stem.time" "$out/steps/replay.time"
      cp "$stem.processes" "$out/steps/replay.processes" 2> /dev/null
      echo "$inputs" > "$out/steps/replay.inputs"
      info replay_ahead "$(basename "$stem")"
      return
    fi
  done
}

run_baseline &
baseline_pid=$!
mkdir -p "$ahead"
rm -f "$ahead/.stop" "$ahead/.done"
touch "$ahead/.started"
# Replays run in sessions of their own, so a stopped run stops them here.
stop_replays() {
  local file
  for file in "$ahead"/round*.pid; do
    [[ -f $file ]] && kill -- -"$(cat "$file")" 2> /dev/null
  done
}
trap 'stop_replays; exit 130' INT TERM
# ECO_REPLAY_AHEAD=0 replays only the kept list, after the loop. Drops run
# two ECOs side by side, and a replay ahead beside each loop's next apply
# would put four full-size applies on the machine.
if [[ ${ECO_REPLAY_AHEAD:-1} == 1 ]]; then
  replay_ahead &
else
  touch "$ahead/.done"
  sleep 0 &
fi
ahead_pid=$!
run_eco
eco_status=$?
touch "$ahead/.stop"
if (( eco_status == 0 )); then
  bar eco PASS eco "export, engine, apply and checks finished"
elif [[ -f $final/eco.odb ]]; then
  bar eco FAIL eco "finished with an error: $(grep -m1 'ECO-ERROR' "$out/eco.log" || tail -n 1 "$out/eco.log")"
else
  bar eco FAIL eco "no patched layout: $(grep -m1 'ECO-ERROR' "$out/eco.log" || tail -n 1 "$out/eco.log")"
fi

# ROUTING ROOM
# The global router's own capacity and usage on the gcell edges of the
# engine's patch routes, beside the engine's figures, with the flow's layer
# adjustment.
# A routing margin is given to the router as its layer adjustment, so that
# both hold back the same share of every edge.
adjustment=0.25
for (( index = 0; index < ${#route_options[@]}; index++ )); do
  [[ ${route_options[index]} == --route-margin ]] && adjustment=$(echo "${route_options[index + 1]}" | awk '{ print ($1 > 0.25) ? $1 : 0.25 }')
done
if [[ -f $final/eco.odb && -f $final/route.txt ]]; then
  timed congestion scripts/eco/congestion "$out/block.cfg" "$final/eco.odb" "$final/route.txt" \
    "$out/congestion.txt" "$adjustment" "$final/report.txt" "$out/router_congestion.rpt" > "$out/congestion.log" 2>&1 ||
    bar eco FAIL congestion "the router's figures on the patch routes could not be taken: $(tail -n 1 "$out/congestion.log")"
fi

# REPLAY
# The final list is applied once more in a fresh process, and every output
# must be byte for byte the one of the run.
run_replay() {
  local inputs
  until [[ -f $ahead/.done ]]; do
    sleep 10
  done
  take_replay_ahead
  inputs=$(replay_inputs "$final/changes.eco")
  if kept replay "$inputs" && [[ -f $out/replay/eco.odb ]]; then
    info kept replay
  else
    rm -rf "$out/replay" "$out/steps/replay.inputs"
    timed replay scripts/eco/apply "$out/block.cfg" "$final/changes.eco" "$start_odb" "$out/replay" > "$out/replay.log" 2>&1 \
      || { bar replay FAIL replay "the second apply failed: $(grep -m1 'ECO-ERROR' "$out/replay.log" || tail -n 1 "$out/replay.log")"; return; }
    echo "$inputs" > "$out/steps/replay.inputs"
  fi
  local different=()
  for file in eco.def eco.v eco.odb timing.txt $(cd "$final" && ls *.spef); do
    cmp -s "$final/$file" "$out/replay/$file" || different+=("$file")
  done
  if (( ${#different[@]} )); then
    bar replay FAIL replay "outputs differ from the run's: ${different[*]}"
  else
    bar replay PASS replay "a second apply in a fresh process wrote identical outputs"
  fi
}
start_replay() {
  if [[ -f $final/changes.eco && -f $final/eco.odb ]]; then
    run_replay &
    replay_pid=$!
  fi
}
start_replay

# JUDGING
# signoff runs beside the replay and the baseline. The comparison runs once
# more when the baseline is counted, for the cell bar.
report=$out/eco/final/report.txt
start_out=build/judge/fft_eco-$size/start-${start_sum:0:12}
judge_inputs=$(echo "$start_sum $revised_sum $block_sum $(file_sum "$band")" \
  "$(for file in "$final/eco.odb" "$final/changes.eco" "$report"; do [[ -f $file ]] && file_sum "$file"; done)" \
  "$(tree_sum scripts/judge scripts/eco/check_clock_wires tcl/eco signoff designs)" | sha256sum | cut -c1-16)
run_judge() {
  if kept judge "$judge_inputs" && grep -q '^JUDGE ' "$out/judge.log" 2>/dev/null; then
    info kept judge
    return
  fi
  rm -rf "$out/judge" "$out/steps/judge.inputs"
  wait_for_memory 10
  # The start's own signoff results are shared by every ECO of that start,
  # so the first judge of a start runs alone and the others then reuse them.
  mkdir -p build/eco/.locks
  (
    flock 9
    [[ -f $start_out/complete ]] && flock -u 9
    timed judge scripts/judge/judge_eco --size "$size" --change "$change" --start "$start_odb" \
      --patched "$final/eco.odb" --revised "$revised" --block "$out/block.cfg" --band "$band" \
      --changes "$final/changes.eco" --report "$report" --out "$out/judge" > "$out/judge.log" 2>&1 9>&-
  ) 9> "build/eco/.locks/start-$start_sum.lock"
  # A judge that could not read a report is not kept, so the next run judges again.
  grep -q '^JUDGE ' "$out/judge.log" && ! grep -q 'cannot judge' "$out/judge.log" &&
    echo "$judge_inputs" > "$out/steps/judge.inputs"
}
if [[ -f $final/eco.odb ]]; then
  run_judge &
  judge_pid=$!
fi

if [[ -n ${judge_pid:-} ]]; then
  wait "$judge_pid"
fi

wait "$baseline_pid"
baseline_status=$?
if (( baseline_status == 0 )); then
  bar baseline PASS baseline "$(cut -f3-7 "$out/baseline/baseline.tsv" | tr '\t' ' ') (cone, repair, total, logic, proof)"
else
  bar baseline FAIL baseline "exit $baseline_status after $(tail -n 1 "$out/steps/baseline.time" 2>/dev/null | cut -d' ' -f1) s: $(grep -v '^Command ' "$out/baseline.log" | tail -n 1)"
fi

bars_of() {
  grep -E '^(PASS|FAIL)  ' "$1" | grep -v -E '^(PASS|FAIL)  cells/logic ' |
    sed -E -e 's/^(PASS|FAIL)  start signoff +/\1\tstart_signoff\t/' -e 's/^(PASS|FAIL)  (\S+) +/\1\t\2\t/'
}
if [[ -n ${judge_pid:-} ]]; then
  grep -q '^JUDGE ' "$out/judge.log" || bar judge FAIL judge "judge_eco stopped early: $(tail -n 1 "$out/judge.log")"
  bars_of "$out/judge.log" | grep -E '^(PASS|FAIL)	(clock_wires|start_signoff)	' >> "$out/bars/judge.tsv"
  # A new failing setup endpoint is excused only where the revised netlist,
  # timed with zero wire delay and the fastest cells, misses the period too.
  pairing=(--pairing "$final/changes.eco")
  [[ -f $out/eco/snapshot/keypoints.txt ]] && pairing+=(--pairing "$out/eco/snapshot/keypoints.txt")
  excused=()
  scripts/judge/excuse --start "$start_out" --patched "$out/judge/signoff" --netlist "$revised" --block "$out/block.cfg" \
    "${pairing[@]}" --dont-use "$(sed -n 's/^arg DONT_USE_CELLS=//p' "$start_dir/manifest.txt")" --out "$out/excuse" \
    > "$out/excuse.log" 2>&1 && excused=(--excused "$out/excuse/excused.tsv")
  grep -q '^EXCUSE ' "$out/excuse.log" || bar judge FAIL excused "stopped early: $(tail -n 1 "$out/excuse.log")"
  bars_of "$out/excuse.log" >> "$out/bars/judge.tsv"
  scripts/judge/compare --start "$start_out" --patched "$out/judge/signoff" --band "$band" \
    --changes "$final/changes.eco" --report "$report" --baseline "$out/baseline/baseline.tsv" --change "$change" \
    "${excused[@]}" > "$out/compare.log" 2>&1
  grep -q '^COMPARE ' "$out/compare.log" || bar judge FAIL compare "stopped early: $(tail -n 1 "$out/compare.log")"
  bars_of "$out/compare.log" >> "$out/bars/judge.tsv"
  grep -E '^(PASS|FAIL)  cells/logic ' "$out/compare.log" | sed -E 's/^(PASS|FAIL)  cells\/logic +//' > "$out/logic_ratio.txt"
fi

if [[ -n ${replay_pid:-} ]]; then
  wait "$replay_pid"
fi
wait "$ahead_pid"
finish
exit
}
