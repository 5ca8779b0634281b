# ==============================================================================
# pins.tcl  ordered pin rows along the die edge
# ==============================================================================

# Port names of the design matching a glob, with bus bits in index order.
proc ports_matching {pattern} {
    set found {}
    foreach term [[ord::get_db_block] getBTerms] {
        set name [$term getName]
        if {[$term getSigType] ni {SIGNAL CLOCK RESET SCAN ANALOG TIEOFF}} continue
        if {[string match $pattern $name]} { lappend found $name }
    }
    return [lsort -dictionary $found]
}

proc ports_in_order {patterns} {
    set found {}
    foreach pattern $patterns {
        foreach name [ports_matching $pattern] {
            if {$name ni $found} { lappend found $name }
        }
    }
    return $found
}

# Places the ports one pitch apart along an edge, from position start in the
# direction of step (+1 or -1), each snapped to a track of the layer. Returns
# the position after the last pin.
proc place_pin_row {ports edge start pitch layer {step 1}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set width [expr {double([$die xMax]) / $dbu}]
    set height [expr {double([$die yMax]) / $dbu}]
    set position $start
    foreach port $ports {
        switch $edge {
            north { set location [list [snap_track $position $layer x] $height] }
            south { set location [list [snap_track $position $layer x] 0] }
            west  { set location [list 0 [snap_track $position $layer y]] }
            east  { set location [list $width [snap_track $position $layer y]] }
        }
        if {$edge in {north south}} {
            set size {0.024 0.240}
        } else {
            set size {0.240 0.024}
        }
        place_pin -pin_name $port -layer $layer -location $location \
            -pin_size $size -force_to_die_boundary
        set position [expr {$position + $step * $pitch}]
    }
    return $position
}

# Nearest routing track of the layer to a coordinate in um.
proc snap_track {value layer axis} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    if {$axis eq "x"} {
        set origin [lindex [$grid getGridPatternX 0] 0]
        set spacing [lindex [$grid getGridPatternX 0] 2]
    } else {
        set origin [lindex [$grid getGridPatternY 0] 0]
        set spacing [lindex [$grid getGridPatternY 0] 2]
    }
    set index [expr {round(($value * $dbu - $origin) / double($spacing))}]
    return [expr {double($origin + $index * $spacing) / $dbu}]
}
