#!/bin/sh
# Lists the block's synthesisable sources in the order of its own file list.
set -e
dir=$1
sed -e 's/#.*//' -e '/^[[:space:]]*$/d' -e "s|^|$dir/rtl/|" "$dir/rtl/files.f"
