# ==============================================================================
# hold_area.tcl  hold-buffer area, SLVT share, utilization and channels
# ==============================================================================

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set design [setting DESIGN agave_lane]
set level  [expr {$design eq "agave_top" ? "top" : "lane"}]

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------
array set hold_area_max {agave_lane 8.0  agave_top 10.0}
set slvt_max             32.0
set lane_utilization_min 58.0
set channel_max          12.0
set lanes                {0 1 2 3 4 5 6 7}

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------
set figures {}
set notes   {}
set failed  0

proc figure {key value target passed} {
    if {!$passed} { incr ::failed }
    lappend ::figures [format "%-40s %10s %-12s %s" $key $value $target \
                           [expr {$passed ? "PASS" : "FAIL"}]]
}

proc note {text} {
    lappend ::notes $text
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
if {$design ni {agave_lane agave_top}} { error "DESIGN must be agave_lane or agave_top, not $design" }

set database [setting DATABASE build/$design/final.odb]
set output   [setting OUTPUT   build/checks/$level/area.txt]
if {![file readable $database]} { error "missing database $database" }

# The chip's SLVT share counts the lane eight times beside the top's own cells.
if {$design eq "agave_top"} {
    set lane_database [setting LANE_DATABASE build/agave_lane/final.odb]
    if {![file readable $lane_database]} { error "missing lane database $lane_database" }
}

# ------------------------------------------------------------------------------
# Standard cells
# ------------------------------------------------------------------------------
# Fill, decap and taps are physical only and are not counted as standard
# cells, though taps occupy the core. Hold repair names its buffers hold*,
# and delay cells are the HB* masters.
proc is_logic {master} {
    if {[$master isBlock]} { return 0 }
    if {![string match CORE* [$master getType]]} { return 0 }
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} { return 0 }
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} { return 0 }
    return 1
}

proc count_cells {block} {
    set dbu [$block getDbUnitsPerMicron]
    set counts {cells 0 slvt 0 area 0.0 hold_cells 0 hold_area 0.0 occupied_area 0.0}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {![$master isBlock] && [$master getType] ni {CORE_SPACER}} {
            dict set counts occupied_area [expr {[dict get $counts occupied_area] + $size}]
        }
        if {![is_logic $master]} continue
        dict incr counts cells
        dict set counts area [expr {[dict get $counts area] + $size}]
        if {[string match *_SL [$master getName]]} { dict incr counts slvt }
        if {[regexp {^(BUF|HB)} [$master getName]] && [string match hold* [$inst getName]]
            || [string match HB* [$master getName]]} {
            dict incr counts hold_cells
            dict set counts hold_area [expr {[dict get $counts hold_area] + $size}]
        }
    }
    if {[dict get $counts cells] == 0} { error "no standard cell in [$block getName]" }
    return $counts
}

read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cells [count_cells $block]
if {[$block getName] ne $design} { error "$database holds [$block getName], not $design" }

# Hold buffers and delay cells
set hold_pct [expr {100.0 * [dict get $cells hold_area] / [dict get $cells area]}]
figure ${level}_hold_area_pct [format %.2f $hold_pct] "<$hold_area_max($design)" [expr {$hold_pct < $hold_area_max($design)}]
note [format "%s: %d hold buffers and delay cells, %.1f um2 of %.1f um2 in %d standard cells" \
          $design [dict get $cells hold_cells] [dict get $cells hold_area] [dict get $cells area] [dict get $cells cells]]

# SLVT share
set slvt_pct [expr {100.0 * [dict get $cells slvt] / [dict get $cells cells]}]
figure ${level}_slvt_pct [format %.2f $slvt_pct] "<=$slvt_max" [expr {$slvt_pct <= $slvt_max}]

# ------------------------------------------------------------------------------
# Lane utilization
# ------------------------------------------------------------------------------
# The lane outline is sized for 58 % at the floorplan and the flow only adds
# cells, so a routed lane under 58 % has been given a larger outline.
if {$design eq "agave_lane"} {
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set utilization [expr {100.0 * [dict get $cells occupied_area] / $core_area}]
    figure ${level}_utilization_pct [format %.2f $utilization] ">=$lane_utilization_min" \
        [expr {$utilization >= $lane_utilization_min}]
    note [format "agave_lane: %.1f um2 of cells and taps in a core of %.1f um2" [dict get $cells occupied_area] $core_area]
}

# ------------------------------------------------------------------------------
# Chip SLVT share
# ------------------------------------------------------------------------------
if {$design eq "agave_top"} {
    set lane_db [odb::dbDatabase_create]
    odb::read_db $lane_db $lane_database
    set lane_block [[$lane_db getChip] getBlock]
    if {[$lane_block getName] ne "agave_lane"} { error "$lane_database holds [$lane_block getName], not agave_lane" }
    set lane_cells [count_cells $lane_block]

    set copies 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "agave_lane"} { incr copies }
    }
    if {$copies != [llength $lanes]} { error "$copies lane instances in $database, [llength $lanes] expected" }

    set chip_cells [expr {[dict get $cells cells] + $copies * [dict get $lane_cells cells]}]
    set chip_slvt  [expr {[dict get $cells slvt] + $copies * [dict get $lane_cells slvt]}]
    set chip_pct [expr {100.0 * $chip_slvt / $chip_cells}]
    figure chip_slvt_pct [format %.2f $chip_pct] "<=$slvt_max" [expr {$chip_pct <= $slvt_max}]
    note [format "chip: %d standard cells, %d of them SLVT" $chip_cells $chip_slvt]
}

# ------------------------------------------------------------------------------
# Plain channels
# ------------------------------------------------------------------------------
# Lanes 0-1 and 2-3 share the south row, 4-5 and 6-7 the north row. A plain
# channel holds repeaters only, so any other standard cell placed in it is
# counted.
proc is_repeater {master} {
    return [regexp {^(BUF|INV|HB)} [$master getName]]
}

if {$design eq "agave_top"} {
    foreach {first second} {0 1 2 3 4 5 6 7} {
        set one [$block findInst u_lane_$first]
        set two [$block findInst u_lane_$second]
        if {$one eq "NULL" || $two eq "NULL"} { error "lane $first or $second is missing from $database" }
        set left  [$one getBBox]
        set right [$two getBBox]
        if {[$left xMin] > [$right xMin]} { lassign [list $right $left] left right }

        set width [expr {double([$right xMin] - [$left xMax]) / $dbu}]
        figure top_channel_${first}_${second}_um [format %.2f $width] "<=$channel_max" \
            [expr {$width >= 0 && $width <= $channel_max}]

        set bottom [expr {max([$left yMin], [$right yMin])}]
        set top    [expr {min([$left yMax], [$right yMax])}]
        set logic {}
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {![is_logic $master] || [is_repeater $master]} continue
            set box [$inst getBBox]
            if {[$box xMin] < [$right xMin] && [$box xMax] > [$left xMax] && [$box yMin] < $top && [$box yMax] > $bottom} {
                lappend logic [$inst getName]
            }
        }
        figure top_channel_${first}_${second}_logic_cells [llength $logic] 0 [expr {![llength $logic]}]
        if {[llength $logic]} { note "channel $first-$second: [lrange $logic 0 4]" }
    }
}

# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------
file mkdir [file dirname $output]
set stream [open $output.partial w]
puts $stream [join $figures "\n"]
close $stream
file rename -force $output.partial $output

puts [join $notes "\n"]
puts [join $figures "\n"]
exit [expr {$failed ? 1 : 0}]
