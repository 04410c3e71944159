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
  "peer_from_pins|fft_top.v|s/\.arst_n (io_rst_n \&\& core_rst_n)/.arst_n (rst_io_n \&\& rst_core_n)/|peer clear released away from a synchronised reset;[1-9][0-9]* violations$"
  "io_peer_own_reset|fft_top.v|/u_io_peer/s/\.arst_n (io_rst_n \&\& core_rst_n)/.arst_n (io_rst_n)/|a reset pin is low but a peer synchroniser is not cleared"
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
  fi

  # BUILD
  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
      --unroll-count 4 --top-module fft_tb -I"$here/tb" "${generics[@]}" -GFRAMES=$fault_frames \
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
