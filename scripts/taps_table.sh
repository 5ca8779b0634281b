#!/bin/sh
# ==============================================================================
# taps_table.sh  cell count and area per TAPS value
# ==============================================================================
# usage: taps_table.sh build/agave_lane/taps/N/synth_stat.txt...

printf '%-6s %10s %12s\n' TAPS cells area_um2
for stat in "$@"; do
    taps=$(basename "$(dirname "$stat")")
    cells=$(awk '$3 == "cells" && $1 ~ /^[0-9]+$/ {print $1; exit}' "$stat")
    area=$(awk '/Chip area for module/ {print $NF; exit}' "$stat")
    printf '%-6s %10s %12.1f\n' "$taps" "$cells" "$area"
done
