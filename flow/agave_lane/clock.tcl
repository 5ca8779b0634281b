# ==============================================================================
# clock.tcl  agave_lane clock tree settings
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------
# The lane's three trees stay inside 350 ps of insertion with x4 and x8
# buffers below an x12 root. Clusters of 20 flops within 30 um keep the
# leaf nets short enough for the 60 ps clock slew limit.
set cts_root_buffer      BUFx12f_ASAP7_75t_L
set cts_buffers          {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set cts_cluster_size     20
set cts_cluster_diameter 30
set cts_options          {}

# Port registers stay on the leaves that the tree builder gives them. Moving
# the late ones to nearby nets closer to the mean arrival (runs lane_route_4
# and lane_route_5) raised the clock slew at TT to 94 ps, put three port
# registers 46 ps ahead of the mean and widened core_clk skew at SS from
# 25 ps (lane_route_3) to 131 ps. The timing ECO now repairs the hold of
# port registers that arrive late.

# ------------------------------------------------------------------------------
# Long leaves
# ------------------------------------------------------------------------------
# The builder can give one leaf sinks on both sides of the lane (a ring_clk
# leaf of 13 sinks over 58 um in lane_route_5 and signoff_3, 77 ps of clock
# slew at TT against 60 ps). Sinks farther than one cluster diameter from
# their leaf driver move to a buffer of their own at their centre, where the
# leaf also has near sinks.
set leaf_buffer BUFx4_ASAP7_75t_L

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc after_clock_tree {} {
    set block [ord::get_db_block]
    set reach [expr {round($::cts_cluster_diameter * [$block getDbUnitsPerMicron])}]
    set master [[ord::get_db] findMaster $::leaf_buffer]
    set split 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} continue
        lassign [pin_centre $driver] driver_x driver_y

        set far {}
        set sinks 0
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] ne "CLK"} continue
            incr sinks
            lassign [pin_centre $iterm] x y
            if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
                lappend far $iterm
            }
        }
        # A leaf whose sinks are all far is one compact cluster on one long
        # wire (the ring_out registers), and a buffer would only delay it.
        if {[llength $far] < 2 || [llength $far] == $sinks} continue

        set centre_x 0
        set centre_y 0
        foreach iterm $far {
            lassign [pin_centre $iterm] x y
            incr centre_x $x
            incr centre_y $y
        }
        set centre_x [expr {$centre_x / [llength $far]}]
        set centre_y [expr {$centre_y / [llength $far]}]

        set name [$net getName]_far
        set buffer [odb::dbInst_create $block $master ${name}_buffer]
        $buffer setLocation $centre_x $centre_y
        $buffer setPlacementStatus PLACED
        set leaf [odb::dbNet_create $block $name]
        $leaf setSigType CLOCK
        foreach iterm $far {
            $iterm disconnect
            $iterm connect $leaf
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $leaf
        incr split
        set dbu [$block getDbUnitsPerMicron]
        puts "clock: [llength $far] sinks of [$net getName] moved to $name at\
            [format {%.1f %.1f} [expr {double($centre_x) / $dbu}] [expr {double($centre_y) / $dbu}]] um"
    }
    puts "clock: $split long leaves split"
}
