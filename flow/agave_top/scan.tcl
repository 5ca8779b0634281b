# ==============================================================================
# scan.tcl  agave_top chain segments
# ==============================================================================

source flow/lib/scan.tcl

# ------------------------------------------------------------------------------
# Segment ends
# ------------------------------------------------------------------------------
# In the netlist each scan input's port buffer feeds lane 0 directly. The
# top's own segment is put between the two, and lane 7's scan outputs keep
# their ports.
set block [ord::get_db_block]
set first_lane [$block findInst u_lane_0]
set starts {}
set ends {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set lane_pin [$first_lane findITerm scan_in\[$chain\]]
    lappend starts [$lane_pin getNet]
    $lane_pin disconnect
    lappend ends $lane_pin
}

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------
# Every segment starts on a core_clk flop, whose clock arrives near the mean
# that the shift constraints time scan_in against.
scan_stitch {core_clk ref_clk ring_clk} $starts $ends

# Every scan output port gets a buffer at its pin.
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    insert_buffer -net [[[$block findBTerm scan_out\[$chain\]] getNet] getName] \
        -buffer_cell $kit_buffer -buffer_name scan_out_${chain}_buffer -net_name scan_out_${chain}_buffered
}
