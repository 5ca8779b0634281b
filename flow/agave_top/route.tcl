# ==============================================================================
# route.tcl  agave_top global routing settings
# ==============================================================================

# The spine carries every top signal and the M6 straps, and its horizontal
# layers overflowed at the platform's 25 % capacity reduction: 12,701
# overflows, 5,423 of them on M6 (run top_route_2). At 5 % the overflow fell
# to 2,684 after two iterations.
set_global_routing_layer_adjustment $signal_layers 0.05

# The router drops the double-spacing rule of one clock net after each round
# of ten iterations that leaves overflow, and it had gone through three of the
# twenty such nets in 20 minutes (run top_route_2). The tree builder's rules
# are dropped at once instead, and only the trunks keep their own rule.
foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] ne "clock_trunk"} {
        $net setNonDefaultRule NULL
    }
}

# The route is kept after ten iterations with its overflow reported, and
# detailed routing resolves what is left.
set groute_options {-congestion_iterations 10 -allow_congestion}

# Repair on routed estimates
# An earlier repair after global routing stalled while the route kept its
# overflow (runs top_route_2 and top_groute_1). With the hold buffers in
# their fences the route is clean, so the top repairs again. scan_mode is
# freed for it and the slew gets a 10 % margin, since the scan_mode tree and
# the north output drivers stayed over the 320 ps limit after a plain
# repair_design.
set groute_free_scan_mode 1
set groute_repair_options {-slew_margin 10}

# Hold buffers join the fences of the registers that they serve.
source flow/agave_top/fences.tcl
