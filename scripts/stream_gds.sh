#!/bin/sh
# ==============================================================================
# stream_gds.sh  stream a routed DEF to GDS with KLayout
# ==============================================================================
# usage: stream_gds.sh DESIGN DEF OUT_GDS "LEF..." "GDS..."

set -e
design=$1
def=$2
out=$3
lefs=$4
gds_files=$5

kit=$FLOW_HOME/platforms/asap7
work=$(dirname "$def")

# The technology's LEF paths are written relative to the DEF's folder,
# because KLayout reads them from there and drops the vias with only a
# warning when it can't find them.
python3 "$FLOW_HOME/util/generate_klayout_tech.py" \
    --template "$kit/KLayout/asap7.lyt" \
    --output "$work/klayout.lyt" \
    --lef-files "$kit/lef/asap7_tech_1x_201209.lef" $lefs \
    --reference-dir "$work" \
    --use-relative-paths

klayout -zz \
    -rd design_name="$design" \
    -rd in_def="$def" \
    -rd in_files="$gds_files" \
    -rd seal_file="" \
    -rd layer_map="" \
    -rd out_file="$out" \
    -rd tech_file="$work/klayout.lyt" \
    -r "$FLOW_HOME/util/def2stream.py"

test -s "$out"
