# ==============================================================================
# droute.tcl  detailed routing, fill and the final database
# ==============================================================================

source flow/lib/open.tcl
if {[info exists ::env(BLOCK_LIBERTY)]} {
    foreach template $::env(BLOCK_LIBERTY) {
        read_corner_liberty $template
    }
}
set ::clock_tree_built 1
open_stage 6_groute
flow_constraints

# ------------------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------------------
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $route_threads
detailed_route \
    -output_drc $report_dir/droute_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------
# Plain fillers only: their layout holds nothing but the rails, so they go
# in after routing without touching a wire.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
check_placement -verbose
global_connect

save_stage 7_route
