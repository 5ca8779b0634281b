# ==============================================================================
# picture.tcl  layout pictures of the placed block
# ==============================================================================

source flow/lib/kit.tcl
source flow/$::env(BLOCK)/setup.tcl

read_db build/$design/4_place.odb

# Cells, pins and the power grid
save_image -width 1600 build/$design/place_grid.png

# Cells and pins alone
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    build/$design/place.png

# Small picture for the run records
save_image -width 640 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    build/$design/place_small.png
