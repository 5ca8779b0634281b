# ==============================================================================
# route_picture.tcl  layout picture of a routed block
# ==============================================================================

source flow/lib/kit.tcl
source flow/$::env(BLOCK)/setup.tcl

read_db build/$design/final.odb

set hidden {-display_option {Nets/Power false} -display_option {Nets/Ground false}}
save_image -width 640 {*}$hidden build/$design/final.png
