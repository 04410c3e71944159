#!/bin/sh
# Usage: sram_lib.sh OUT PLATFORM_DIR CELL; prints OUT
set -e
out=$1
platform=$2
cell=$3
mkdir -p "$out"

# The shipped views give A_DOUT a max_capacitance of 6.4e-14 in a library whose
# unit is the picofarad, which is 64 fF written in farads. The resizer stops on
# it (RSZ-0169), so the run-time copies state it as 0.064 pF.
for view in slow_1p08V_125C fast_1p32V_m55C typ_1p20V_25C; do
  sed 's/max_capacitance  *: *"6\.4e-14"/max_capacitance : "0.064"/' \
    "$platform/lib/${cell}_$view.lib" > "$out/${cell}_$view.lib.new"
  mv "$out/${cell}_$view.lib.new" "$out/${cell}_$view.lib"
done
echo "$out"
