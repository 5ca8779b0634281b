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

# ------------------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------------------
# Port budgets count from the mean clock arrival, and the port registers
# stand at the lane's edge, where the leaves arrive about 20 ps after the
# mean (lane_route_3 lost its hold window there in detailed routing). After
# the tree is built, each port register more than port_register_window from
# the mean is moved to the nearby clock net that arrives closest to the
# mean: another leaf, or the net that feeds a leaf buffer, which is one
# buffer earlier. Each net takes at most port_register_share of them, since
# 31 registers on one leaf buffer's input net raised the clock slew at TT to
# 94 ps against 60 (run lane_route_4).
set port_register_window 6
set port_register_reach  30
set port_register_share  3

proc after_clock_tree {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set corner [lindex $::corners 0]
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    # The fan-in search needs the timing graph, which a slack report builds.
    report_worst_slack -max

    set port_registers [concat \
        [get_fanout -from [all_inputs -no_clocks] -flat -endpoints_only -only_cells] \
        [get_fanin -to [all_outputs] -flat -startpoints_only -only_cells]]
    set moved 0
    set added [dict create]
    foreach clock {core_clk rx_clk ring_clk} {
        set mean [mean_clock_arrival $clock $corner]

        # Candidate nets: each leaf, at the mean arrival of its registers,
        # and the net into each leaf buffer, at the buffer's input
        set candidates {}
        foreach net [$block getNets] {
            if {![string match clknet_leaf_*_${clock}* [$net getName]]} continue
            set times {}
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                    lappend times [get_property [get_pins [$iterm getName]] arrival_max_rise]
                }
            }
            if {$driver eq "" || ![llength $times]} continue
            set sum 0.0
            foreach time $times { set sum [expr {$sum + $time}] }
            lassign [$driver getLocation] x y
            lappend candidates [list $net [expr {$sum / [llength $times]}] $x $y]
            set input [$driver findITerm A]
            lappend candidates [list [$input getNet] \
                [get_property [get_pins [$input getName]] arrival_max_rise] $x $y]
        }

        foreach cell $port_registers {
            set inst [$block findInst [get_full_name $cell]]
            if {$inst eq "NULL"} continue
            set clock_pin [$inst findITerm CLK]
            if {$clock_pin eq "NULL"} continue
            set net [$clock_pin getNet]
            if {$net eq "NULL" || ![string match clknet_leaf_*_${clock}* [$net getName]]} continue
            set arrival [get_property [get_pins [$clock_pin getName]] arrival_max_rise]
            if {abs($arrival - $mean) <= $::port_register_window} continue

            lassign [$inst getLocation] x y
            set best $net
            set best_error [expr {abs($arrival - $mean)}]
            foreach candidate $candidates {
                lassign $candidate candidate_net time candidate_x candidate_y
                set distance [expr {(abs($candidate_x - $x) + abs($candidate_y - $y)) / double($dbu)}]
                if {$distance > $::port_register_reach} continue
                if {[dict exists $added $candidate_net] && [dict get $added $candidate_net] >= $::port_register_share} continue
                if {abs($time - $mean) < $best_error} {
                    set best $candidate_net
                    set best_error [expr {abs($time - $mean)}]
                }
            }
            if {$best ne $net} {
                $clock_pin disconnect
                $clock_pin connect $best
                dict incr added $best
                incr moved
                puts [format "port register %s: %.1f ps from the mean, moved to %s (%.1f ps)" \
                    [$inst getName] [expr {$arrival - $mean}] [$best getName] $best_error]
            }
        }
    }
    puts "port registers moved: $moved"
}
