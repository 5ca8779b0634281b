# ==============================================================================
# scan.tcl  scan flop swap and chain stitching by location
# ==============================================================================

# The flow's scan insertion does not work on ASAP7, so both steps are done
# here on the database. SDFH flops have only QN, so every chain inverts at
# each flop.
set scan_chains      8
set scan_latch       DLLx1_ASAP7_75t_L
set scan_band_um     2.7

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------
# Each DFFHQN flop is replaced by the SDFH flop of the same drive and flavour,
# under the same name, with its scan enable on the scan_en port net. The scan
# input stays open until the chains are stitched after global placement.
# The first stage of every synchronizer stays a plain flop and off the
# chains, because a metastable first stage must feed its second stage and
# nothing else.
proc scan_swap {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set scan_enable [[$block findBTerm scan_en] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|SL)$} $master_name -> drive flavour]} continue
        if {[string match *first_stage* [$inst getName]]} continue
        set new_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
        set name [$inst getName]
        set nets {}
        foreach pin {CLK D QN} {
            lappend nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block $new_master $name]
        foreach {pin net} $nets {
            if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
        }
        [$flop findITerm SE] connect $scan_enable
        incr swapped
    }
    puts "scan: $swapped flops swapped to scan flops"
    return $swapped
}

# ------------------------------------------------------------------------------
# Clock domains
# ------------------------------------------------------------------------------
# Every scan flop's functional clock, by name, from the timer with the
# functional constraints loaded. The clock order sets the order of the
# domains along the chains.
proc scan_domains {clocks} {
    set domain [dict create]
    foreach clock $clocks {
        foreach cell [all_registers -clock [get_clocks $clock] -cells] {
            set name [[sta::sta_to_db_inst $cell] getName]
            if {![dict exists $domain $name]} { dict set domain $name $clock }
        }
    }
    return $domain
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------
# The flops are cut into one column per chain by x. Within its column each
# chain runs by clock domain, then along a snake of horizontal bands from
# the north edge, where the lane's scan pins lie, so the hop from the
# previous segment's lockup latch to the first flop stays short. A lockup
# latch, clocked with the flop before it, follows each change of domain and
# ends each segment, so a hop across trees of different delay has half a
# scan clock period of hold margin.
#
# starts: the net that feeds each chain segment, by chain
# ends:   the pin (an ITerm or BTerm) that each segment drives, by chain
proc scan_stitch {clocks starts ends} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    set band [expr {round($::scan_band_um * $dbu)}]
    set latch_master [$db findMaster $::scan_latch]
    set domain [scan_domains $clocks]

    set records {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set name [$inst getName]
        if {![dict exists $domain $name]} {
            error "scan: flop $name has no functional clock"
        }
        lassign [$inst getLocation] x y
        lappend records [list [lsearch $clocks [dict get $domain $name]] $x $y $inst]
    }
    set records [lsort -integer -index 1 $records]
    set count [llength $records]

    set latches 0
    for {set chain 0} {$chain < $::scan_chains} {incr chain} {
        set first [expr {$chain * $count / $::scan_chains}]
        set last [expr {($chain + 1) * $count / $::scan_chains - 1}]
        set column {}
        foreach record [lrange $records $first $last] {
            lassign $record rank x y inst
            set row [expr {-($y / $band)}]
            lappend column [list $rank $row [expr {$row % 2 ? -$x : $x}] $inst]
        }
        set column [lsort -integer -index 2 $column]
        set column [lsort -integer -index 1 $column]
        set column [lsort -integer -index 0 $column]

        set net [lindex $starts $chain]
        set previous ""
        foreach record $column {
            set flop [lindex $record 3]
            if {$previous ne "" && [lindex $previous 0] != [lindex $record 0]} {
                set net [scan_lockup [lindex $previous 3] $net $chain $latch_master]
                incr latches
            }
            [$flop findITerm SI] connect $net
            set net [[$flop findITerm QN] getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block scan_${chain}_[$flop getName]]
                [$flop findITerm QN] connect $net
            }
            set previous $record
        }
        set end [lindex $ends $chain]
        set net [scan_lockup [lindex $previous 3] $net $chain $latch_master [$end getBBox]]
        incr latches
        $end connect $net
    }
    puts "scan: $count flops in $::scan_chains chains with $latches lockup latches"
}

# A lockup latch, transparent while the flop's clock is low, beside the flop
# or, at a segment end, beside the pin that it drives. The path into the
# latch then has a whole clock cycle and the half-cycle path out of it stays
# short. Returns the net that the latch drives.
proc scan_lockup {flop input chain master {box ""}} {
    set block [ord::get_db_block]
    set index [llength [$block getInsts]]
    set latch [odb::dbInst_create $block $master scan_lockup_${chain}_$index]
    [$latch findITerm CLK] connect [[$flop findITerm CLK] getNet]
    [$latch findITerm D] connect $input
    set output [odb::dbNet_create $block scan_lockup_${chain}_${index}_q]
    [$latch findITerm Q] connect $output
    if {$box eq ""} {
        lassign [$flop getLocation] x y
    } else {
        set core [$block getCoreArea]
        set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
        set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
    }
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    return $output
}

# The port's own net, with every other pin moved off it, so that a constant
# that synthesis tied to the port no longer reaches the chain.
proc scan_port_net {name} {
    set block [ord::get_db_block]
    set term [$block findBTerm $name]
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $term connect $net
        return $net
    }
    if {[llength [$net getITerms]] || [llength [$net getBTerms]] > 1} {
        $term disconnect
        set net [odb::dbNet_create $block [string map {[ _ ] ""} $name]_chain]
        $term connect $net
    }
    return $net
}
