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

proc before_clock_tree {} {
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
