#!/bin/sh
# Lists the block's synthesisable sources in a fixed order.
set -e
dir=$1
if [ -f "$dir/rtl.f" ]; then
  sed -e 's/#.*//' -e '/^[[:space:]]*$/d' -e "s|^|$dir/|" "$dir/rtl.f"
else
  ls "$dir"/rtl/*.sv "$dir"/rtl/*.v 2>/dev/null | LC_ALL=C sort
fi
