#!/usr/bin/env bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
config=${1:?usage: run_crossing_faults.sh reduced|full [seed]}
seed=${2:-1}
params=$here/$config.params
work=${FFT_SMOKE_WORK:-$here/../../../build/fft_block}/faults_$config
[ -f "$params" ] || { echo "no parameter file $params" >&2; exit 1; }
mkdir -p "$work"

generics=()
while IFS='=' read -r name value; do
  [ -n "$name" ] && generics+=("-G$name=$value")
done < "$params"

frames=40
[ "$config" = full ] && frames=16

# FAULTS
# Each fault edits a copy of one RTL file (or the bench parameters) and names the
# checker messages that must appear. The run keeps going past the first violation,
# so that every listed message can be seen, and must still end in failure.
faults=(
  "pointer_binary|fft_async_fifo.v|s/\(..\)_gray   <= \(.._binary_next\) ^ (.._binary_next >> 1);/\1_gray   <= \2;/|write pointer moved more than one bit;read pointer moved more than one bit"
  "empty_one_stage|fft_async_fifo.v|s/assign rd_empty = rd_gray == rd_sync2;/assign rd_empty = rd_gray == rd_sync1;/|was written at"
  "full_top_bit|fft_async_fifo.v|s/{~wr_sync2\[ADDR_BITS:ADDR_BITS-1\], wr_sync2\[ADDR_BITS-2:0\]}/{~wr_sync2[ADDR_BITS], wr_sync2[ADDR_BITS-1:0]}/|overwritten before the read side took it;written at the read edge that takes it"
  "peer_from_pins|fft_top.v|s/\.peer_rst_n (core_rst_n)/.peer_rst_n (rst_core_n)/;s/\.peer_rst_n (io_rst_n)/.peer_rst_n (rst_io_n)/|io peer synchroniser data released away from the second stage;core peer synchroniser data released away from the second stage;core reset released while the io peer synchroniser was high"
  "reset_sync_one_stage|fft_reset_sync.v|s/assign ready = stages\[1\];/assign ready = stages[0];/|io peer synchroniser data released away from the second stage;core peer synchroniser data released away from the second stage"
  "core_reset_from_io_pin|fft_top.v|/u_core_reset/s/\.arst_n (rst_core_n)/.arst_n (rst_core_n \&\& rst_io_n)/|io peer synchroniser data fell while the core reset pin was high"
  "core_peer_one_stage|fft_top.v|/u_core_peer/s/\.ready (core_peer_ready));/.ready ()); assign core_peer_ready = u_core_peer.stages[0];/|core peer synchroniser output"
  "ready_without_core_reset|fft_top.v|s/ \&\& core_rst_n;/;/|port ready while in reset;ready port high while the io peer synchroniser"
  "no_undo|fft_top.v|s/end else if (cfg_undo) begin/end else if (1'b0) begin/|configuration after the reset is"
  "in_fifo_io_side_kept|fft_top.v|s/\.wr_clear (!io_peer_ready)/.wr_clear (1'b0)/|write side still running two cycles after the read pointer's reset move"
  "out_fifo_core_side_kept|fft_top.v|s/\.wr_clear (!core_peer_ready)/.wr_clear (1'b0)/|write side still running two cycles after the read pointer's reset move;output with no frame expected"
  "io_side_clear_late|fft_top.v|/u_io_peer/s/\.ready (io_peer_ready));/.ready ()); assign io_peer_ready = u_io_peer.stages[0];/;s/\.wr_clear (!io_peer_ready)/.wr_clear (!io_peer_last)/|after that side saw the reset;io peer synchroniser output"
  "no_traffic|||crossing checker saw nothing to check"
)

failed=0
for fault in "${faults[@]}"; do
  IFS='|' read -r name file edit expected <<< "$fault"
  dir=$work/$name
  rm -rf "$dir"
  mkdir -p "$dir/rtl"
  cp "$here"/rtl/*.v "$dir/rtl/"
  fault_frames=$frames
  fault_rounds=1

  # MUTATE
  if [ -n "$file" ]; then
    sed -i "$edit" "$dir/rtl/$file"
    if cmp -s "$here/rtl/$file" "$dir/rtl/$file"; then
      echo "$name: the edit did not apply to $file"
      failed=1
      continue
    fi
  else
    fault_frames=0
    fault_rounds=0
  fi

  # BUILD
  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
      --unroll-count 4 --top-module fft_tb -I"$here/tb" "${generics[@]}" -GFRAMES=$fault_frames -GGAP_ROUNDS=$fault_rounds \
      --Mdir "$dir/obj" -o fft_tb \
      "$here/tb/fft_tb.sv" "$here/tb/fft_crossing_checks.sv" "$dir"/rtl/*.v "$here"/tb/fakeram7_*.v \
      > "$dir/build.log" 2>&1; then
    tail -20 "$dir/build.log"
    echo "$name: build failed"
    failed=1
    continue
  fi

  # RUN
  if timeout 600 "$dir/obj/fft_tb" +seed="$seed" +verilator+error+limit+100000 > "$dir/sim.log" 2>&1; then
    echo "$name: bench passed"
    failed=1
    continue
  fi
  IFS=';' read -ra messages <<< "$expected"
  for message in "${messages[@]}"; do
    if ! grep -q -- "$message" "$dir/sim.log"; then
      echo "$name: no '$message' in $dir/sim.log"
      failed=1
    else
      echo "$name: $(grep -c -- "$message" "$dir/sim.log") x '$message'"
    fi
  done
done

[ $failed -eq 0 ] || { echo "crossing faults $config FAIL"; exit 1; }
echo "crossing faults $config: all ${#faults[@]} caught"
