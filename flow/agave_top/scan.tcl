# ==============================================================================
# scan.tcl  agave_top chain segments
# ==============================================================================

source flow/lib/scan.tcl

# ------------------------------------------------------------------------------
# Segment ends
# ------------------------------------------------------------------------------
# The top's own segment ends every chain, after lane 7, so the lane inputs
# keep the nets that synthesis gave them (scan_in into lane 0, each lane's
# scan_out into the next lane's scan_in). Lane 7's scan outputs are taken off
# their ports and feed the top's segments instead.
set block [ord::get_db_block]
set last_lane [$block findInst u_lane_7]
set starts {}
set ends {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port [$block findBTerm scan_out\[$chain\]]
    set net [[$last_lane findITerm scan_out\[$chain\]] getNet]
    if {[$port getNet] ne $net} {
        error "scan: scan_out\[$chain\] is not driven by lane 7"
    }
    $port disconnect
    # The net keeps the port's name after the port leaves it, and the
    # netlist writer then gives lane 7's output and the port one name: the
    # final netlist of signoff_6's top read as eight scan_out nets with two
    # drivers each (sign-off's structure check).
    if {![$net rename lane_7_scan_out_$chain]} {
        error "scan: the net of lane 7's scan_out\[$chain\] could not be renamed"
    }
    lappend starts $net
    lappend ends $port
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
