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
# ROUTE_THREADS can take more cores when the router runs alone.
if {[info exists ::env(ROUTE_THREADS)]} {
    set route_threads $::env(ROUTE_THREADS)
}
set_thread_count $route_threads
detailed_route \
    -output_drc $report_dir/droute_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1

save_stage 7_route_unfilled

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------
# Plain fillers only: their layout holds nothing but the rails, so they go
# in after routing without touching a wire. Each gap takes fillers of its
# neighbours' threshold flavour.
set fillers {}
foreach vt {L SL R} {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose
global_connect

save_stage 7_route
