# ==============================================================================
# clock.tcl  agave_top clock trees and SRAM clock taps
# ==============================================================================

# ------------------------------------------------------------------------------
# Tree settings
# ------------------------------------------------------------------------------
# The core_clk tree reaches the eight lane clock pins and the top's own
# registers. The lanes' Liberty views give their internal insertion delay,
# which the tree builder balances against the top registers.
set cts_root_buffer      BUFx12f_ASAP7_75t_L
set cts_buffers          {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_cluster_size     20
set cts_cluster_diameter 30

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well apart from the registers. Their clock pins are taken off before the
# tree is built. Afterwards each lane's pair is fed from the net at the
# lane's core_clk pin through a chain of buffers beside the pair. The lane's
# own tree takes about 250 ps at SS from its pin to its registers, and the
# chain about 150 ps, so the SRAMs are clocked about 100 ps ahead of the
# lane registers at SS and keep a lead at FF, where both scale alike.
set sram_clock_buffer  BUFx4_ASAP7_75t_L
set sram_clock_stages  6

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

proc after_clock_tree {} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::sram_clock_buffer]
    dict for {lane pins} $::sram_clock_pins {
        set net [[[$block findInst u_lane_$lane] findITerm core_clk] getNet]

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
    puts "clock: SRAM pairs fed through $::sram_clock_stages buffers from their lanes' clock pins"
}
