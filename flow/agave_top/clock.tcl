# ==============================================================================
# clock.tcl  agave_top clock trees and SRAM clock taps
# ==============================================================================

# ------------------------------------------------------------------------------
# Tree settings
# ------------------------------------------------------------------------------
# The core_clk tree reaches the eight lane clock pins and the top's own
# registers. The builder is told not to add the lanes' internal insertion
# delay, so the top registers are balanced with the lane clock pins and run
# ahead of the lane registers by the lane's own tree. Most paths between the
# levels run from a lane into the top (the output bank and the reference
# FIFO pops), and an early capture keeps their hold without buffers. Balancing
# to the lane registers instead made the top tree 170 ps later and left
# about 2,400 hold misses (run top_cts_1).
set cts_root_buffer      BUFx12f_ASAP7_75t_L
set cts_buffers          {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_cluster_size     ""
set cts_cluster_diameter ""
set cts_options          {-no_insertion_delay}

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well apart from the registers. Their clock pins are taken off before the
# tree is built. Afterwards each lane's pair is hung on the net one tree
# level above the lane's core_clk pin, so the SRAMs are clocked ahead of the
# lane registers by the last tree stage and the lane's own tree (about 150 to
# 250 ps at SS, 80 to 120 ps at FF). A chain of six buffers from the lane pin
# made the SRAMs late at FF and left 450 write-data hold misses (run
# top_cts_1), and one buffer, placed away from the pair, still 50 ps late
# (run top_cts_2).
set sram_clock_buffer  BUFx4_ASAP7_75t_L
set sram_clock_stages  0

proc sram_lane {inst} {
    if {![regexp {u_sram_(delay|snapshot)_([0-7])} [$inst getName] -> kind lane]} {
        error "SRAM [$inst getName] has no lane index"
    }
    return $lane
}

# ------------------------------------------------------------------------------
# core_clk trunk
# ------------------------------------------------------------------------------
# The root buffer stands at the centre of the spine. It drives one branch
# buffer for each half of the die, midway between that half's two lane
# columns, and each branch drives a tap buffer in each column. A tap feeds
# its column's two lane clock pins and the top registers nearest to it, and
# the tree builder grows a subtree under each tap alone. The die is
# symmetric about its centre, so the four taps see equal trunk delays.
set trunk_root_buffer   BUFx16f_ASAP7_75t_L
set trunk_buffer        BUFx12f_ASAP7_75t_L

proc trunk_buffer {name master input x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    [$buffer findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm Y] connect $output
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    return $output
}

proc iterm_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc build_core_trunk {} {
    set block [ord::get_db_block]
    set root [[[$block findInst u_core_clock_mux.u_select] findITerm Y] getNet]

    # Spine centre and the x of each lane column's clock pins
    set south_top [[[$block findInst u_lane_0] getBBox] yMax]
    set north_bottom [[[$block findInst u_lane_7] getBBox] yMin]
    set spine_y [expr {($south_top + $north_bottom) / 2.0}]
    set die [$block getDieArea]
    set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
    set column_x {}
    for {set column 0} {$column < 4} {incr column} {
        set south [lindex [iterm_centre [[$block findInst u_lane_$column] findITerm core_clk]] 0]
        set north [lindex [iterm_centre [[$block findInst u_lane_[expr {7 - $column}]] findITerm core_clk]] 0]
        lappend column_x [expr {($south + $north) / 2.0}]
    }

    # Loads of the root net, by column
    set loads [dict create]
    foreach iterm [$root getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^u_lane_([0-7])$} [$inst getName] -> lane]} {
            set column [expr {$lane < 4 ? $lane : 7 - $lane}]
        } else {
            set x [lindex [iterm_centre $iterm] 0]
            set column 0
            set best inf
            for {set candidate 0} {$candidate < 4} {incr candidate} {
                set distance [expr {abs($x - [lindex $column_x $candidate])}]
                if {$distance < $best} {
                    set best $distance
                    set column $candidate
                }
            }
        }
        dict lappend loads $column $iterm
    }

    # Root, branches and taps
    foreach iterm [concat {*}[dict values $loads]] {
        $iterm disconnect
    }
    set trunk [trunk_buffer core_trunk_root $::trunk_root_buffer $root $centre_x $spine_y]
    set branch_x [list [expr {([lindex $column_x 0] + [lindex $column_x 1]) / 2.0}] \
                       [expr {([lindex $column_x 2] + [lindex $column_x 3]) / 2.0}]]
    set tap_nets {}
    foreach side {0 1} {
        set branch [trunk_buffer core_trunk_branch_$side $::trunk_buffer $trunk [lindex $branch_x $side] $spine_y]
        foreach column [list [expr {2 * $side}] [expr {2 * $side + 1}]] {
            set tap [trunk_buffer core_trunk_tap_$column $::trunk_buffer $branch [lindex $column_x $column] $spine_y]
            foreach iterm [dict get $loads $column] {
                $iterm connect $tap
            }
            lappend tap_nets [$tap getName]
        }
    }
    puts "clock: core_clk trunk with taps at x = [join [lmap x $column_x {format %.1f [expr {$x / [$block getDbUnitsPerMicron]}]}] {, }] um"
    return $tap_nets
}

proc before_clock_tree {} {
    set tap_nets [build_core_trunk]
    lappend ::cts_options -clk_nets [concat $tap_nets ref_clock_root ring_clock_root]

    set ::sram_clock_pins [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "fakeram7_256x32"} continue
        set pin [$inst findITerm clk]
        dict lappend ::sram_clock_pins [sram_lane $inst] $pin
        $pin disconnect
    }
    puts "clock: [llength [concat {*}[dict values $::sram_clock_pins]]] SRAM clock pins taken off the tree"
}

# The input net of the tree buffer that drives a net, or the net itself
# where no buffer drives it.
proc tree_parent_net {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set input [[$iterm getInst] findITerm A]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
            return [$input getNet]
        }
    }
    return $net
}

proc after_clock_tree {} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::sram_clock_buffer]
    dict for {lane pins} $::sram_clock_pins {
        set net [tree_parent_net [[[$block findInst u_lane_$lane] findITerm core_clk] getNet]]

        # Chain buffers stand at the middle of the pair's clock pins.
        set x 0
        set y 0
        foreach pin $pins {
            set box [$pin getBBox]
            incr x [expr {([$box xMin] + [$box xMax]) / 2 / [llength $pins]}]
            incr y [expr {([$box yMin] + [$box yMax]) / 2 / [llength $pins]}]
        }
        for {set stage 0} {$stage < $::sram_clock_stages} {incr stage} {
            set buffer [odb::dbInst_create $block $master sram_clock_${lane}_$stage]
            [$buffer findITerm A] connect $net
            set net [odb::dbNet_create $block sram_clock_${lane}_$stage]
            $net setSigType CLOCK
            [$buffer findITerm Y] connect $net
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
        }
        foreach pin $pins {
            $pin connect $net
        }
    }
    puts "clock: SRAM pairs fed through $::sram_clock_stages buffers from one level above their lanes' clock pins"
}
