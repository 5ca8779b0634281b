# ==============================================================================
# scan.tcl  agave_lane chain segments
# ==============================================================================

source flow/lib/scan.tcl

# ------------------------------------------------------------------------------
# Segment ends
# ------------------------------------------------------------------------------
# The RTL ties scan_out low. Each output port leaves its tie net, and a tie
# cell left without a load is removed.
set block [ord::get_db_block]
set starts {}
set ends {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend starts [scan_port_net scan_in\[$chain\]]
    set term [$block findBTerm scan_out\[$chain\]]
    set tie [$term getNet]
    $term disconnect
    lappend ends $term
    if {$tie ne "NULL" && ![llength [$tie getBTerms]]} {
        set loads 0
        foreach iterm [$tie getITerms] {
            if {[$iterm isInputSignal]} { incr loads }
        }
        if {!$loads} {
            foreach iterm [$tie getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $tie
        }
    }
}

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------
# Domains run core_clk, rx_clk, ring_clk along the order, so most segments
# hold one domain. Every segment starts on a core_clk flop, whose clock
# arrives near the mean that the shift constraints time scan_in against; a
# ring_clk flop there arrives about 190 ps early and missed setup from the
# port (run lane_route_2).
scan_stitch {core_clk rx_clk ring_clk} $starts $ends

# Every scan port gets a buffer at its pin.
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    insert_buffer -net [[[$block findBTerm scan_in\[$chain\]] getNet] getName] \
        -buffer_cell $kit_buffer -buffer_name scan_in_${chain}_buffer -net_name scan_in_${chain}_buffered
    insert_buffer -net [[[$block findBTerm scan_out\[$chain\]] getNet] getName] \
        -buffer_cell $kit_buffer -buffer_name scan_out_${chain}_buffer -net_name scan_out_${chain}_buffered
}
