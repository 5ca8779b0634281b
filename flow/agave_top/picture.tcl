# ==============================================================================
# picture.tcl  layout pictures of the placed top
# ==============================================================================

source flow/lib/kit.tcl
source flow/agave_top/setup.tcl

read_db build/$design/4_place.odb

# At the width of the lane pictures a top cell is under one pixel and is
# not drawn, so the whole die is drawn at 0.15 um a pixel.
set hidden {-display_option {Nets/Power false} -display_option {Nets/Ground false}}
save_image -resolution 0.15 {*}$hidden build/$design/place.png
save_image -resolution 0.15 build/$design/place_grid.png

# Small picture for the run records
save_image -width 800 {*}$hidden build/$design/place_small.png

# West end of the spine: ring master, lane 0 and lane 7 SRAM pairs and
# their reference FIFOs
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lane_box [[$block findInst u_lane_7] getBBox]
set spine_top [expr {double([$lane_box yMin]) / $dbu + 2}]
set lane_box [[$block findInst u_lane_0] getBBox]
set spine_bottom [expr {double([$lane_box yMax]) / $dbu - 2}]
set east [expr {double([$lane_box xMax]) / $dbu + 2}]
save_image -area [list 0 $spine_bottom $east $spine_top] -width 1600 {*}$hidden \
    build/$design/place_spine.png
