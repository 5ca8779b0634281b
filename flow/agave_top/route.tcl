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
# overflow (runs top_route_2 and top_groute_1). On the clean route of
# top_route_6 it fixed the data slews but left the core_clk trunk's root net
# at 490 to 600 ps of slew in the estimates and setup at -4.7 ps, against
# +7.7 ps without it (scratch runs top_groute_2 and top_groute_3). The top
# goes on without it, and the ECO stage repairs hold on the routed database.
set groute_repair 0

# Hold buffers join the fences of the registers that they serve.
source flow/agave_top/fences.tcl
