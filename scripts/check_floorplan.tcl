# ==============================================================================
# check_floorplan.tcl  floorplan and scan targets of a placed block
# ==============================================================================

set block_name [expr {[info exists ::env(BLOCK)] ? $::env(BLOCK) : "agave_lane"}]
set settings   [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "flow/$block_name/setup.tcl"}]
set database   [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "build/$block_name/4_place.odb"}]
set floorplan  [expr {[info exists ::env(FLOORPLAN)] ? $::env(FLOORPLAN) : "build/$block_name/2_floorplan.odb"}]

# A floorplan database (STAGE=floorplan) has no stitched chains yet, so its
# scan chains are not followed.
set stage      [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "placed"}]

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------
array set top_layer    {agave_lane M5        agave_top M7}
array set pin_layers   {agave_lane {M4 M5}   agave_top {M4 M5 M6 M7}}
array set chain_count  {agave_lane 8         agave_top 8}

set lane_utilization   0.58
set utilization_margin 0.005
set keepout_size       {40.0 25.0}
set channel_max        12.0
set centre_column      48.0
set pin_channel        10.0
set grid_layers        {M1 M2 M5 M6 M7}
set supply_pin_layer   M7

set passed 0
set failed 0

proc judge {name ok detail} {
    if {$ok} {
        incr ::passed
        puts "PASS $name: $detail"
    } else {
        incr ::failed
        puts "FAIL $name: $detail"
    }
}

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

proc overlaps {box other} {
    return [expr {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax]
                  && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]}]
}

proc layer_number {name} {
    return [string range $name 1 end]
}

# ------------------------------------------------------------------------------
# Flow settings
# ------------------------------------------------------------------------------
if {$stage ni {floorplan placed}} {
    puts "FAIL inputs: STAGE is $stage, not floorplan or placed"
    puts "floorplan: 0 passed, 1 failed"
    exit 1
}
if {![file exists $settings] || ![file exists $database]} {
    puts "FAIL inputs: settings $settings and database $database must both exist"
    puts "floorplan: 0 passed, 1 failed"
    exit 1
}

set flow [interp create]
$flow eval [list source flow/lib/kit.tcl]
$flow eval [list source $settings]

if {$block_name eq "agave_lane"} {
    set setting [expr {[$flow eval info exists utilization] ? [$flow eval set utilization] : "unset"}]
    judge settings/utilization [expr {$setting eq $lane_utilization}] \
        "starting utilization $setting, target $lane_utilization"
}

# The layer setting is held wherever the flow names one.
foreach variable [$flow eval info vars] {
    if {![string match -nocase *route*layer* $variable] && ![string match -nocase *routing_layer* $variable]} continue
    set value [$flow eval set $variable]
    set highest [lindex [lsort -dictionary [regexp -all -inline {M[0-9]+} $value]] end]
    judge settings/$variable [expr {$highest eq $top_layer($block_name)}] \
        "highest layer $highest, target $top_layer($block_name)"
}

interp delete $flow

# ------------------------------------------------------------------------------
# Utilization at the floorplan
# ------------------------------------------------------------------------------
read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [microns [$die dx]]
set die_height [microns [$die dy]]

if {$block_name eq "agave_lane"} {
    if {[file exists $floorplan]} {
        set start [odb::dbDatabase_create]
        odb::read_db $start $floorplan
        set start_block [[$start getChip] getBlock]
        set cell_area 0.0
        foreach inst [$start_block getInsts] {
            set master [$inst getMaster]
            if {[$master getType] ne "CORE"} continue
            set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        }
        set core [$start_block getCoreArea]
        set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
        set measured [expr {$cell_area / $core_area}]
        judge utilization [expr {abs($measured - $lane_utilization) <= $utilization_margin}] \
            [format "%.1f %% of the core at the floorplan, target %.0f %%" [expr {100 * $measured}] [expr {100 * $lane_utilization}]]
    } else {
        judge utilization 0 "floorplan database $floorplan is missing"
    }
}

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------
set highest 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
                set highest [expr {max($highest, [layer_number [$layer getName]])}]
            }
        }
    }
}
judge layers/supply [expr {$highest > 0 && $highest <= [layer_number $top_layer($block_name)]}] \
    "supply wires reach M$highest, limit $top_layer($block_name)"

# ------------------------------------------------------------------------------
# Pin sides
# ------------------------------------------------------------------------------
proc pin_side {term} {
    set box [lindex [[lindex [$term getBPins] 0] getBoxes] 0]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set layer [[$box getTechLayer] getName]
    if {$y >= $::die_height - 0.5} { return [list north $x $layer] }
    if {$y <= 0.5}                 { return [list south $x $layer] }
    if {$x <= 0.5}                 { return [list west $y $layer] }
    if {$x >= $::die_width - 0.5}  { return [list east $y $layer] }
    return [list inside $x $layer]
}

proc wanted_side {block_name port} {
    if {$block_name eq "agave_lane"} {
        if {[string match ring_in_* $port]}  { return west }
        if {[string match ring_out_* $port]} { return east }
        return north
    }
    if {[string match out*_* $port]} { return north }
    if {[string match ring_* $port] || $port in {sym_strobe scan_clk scan_mode scan_en}} { return west }
    if {[string match scan_* $port]} { return west }
    return south
}

set misplaced {}
set wrong_layer {}
set unplaced {}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set name [$term getName]
    if {[llength [$term getBPins]] == 0} {
        lappend unplaced $name
        continue
    }
    lassign [pin_side $term] side position layer
    set wanted [wanted_side $block_name $name]
    if {$side ne $wanted} { lappend misplaced "$name ($side, wanted $wanted)" }
    if {$layer ni $pin_layers($block_name)} { lappend wrong_layer "$name ($layer)" }

    # Ring pins sit at the ends of the side edges nearest the spine.
    if {$block_name eq "agave_lane" && $side in {west east} && $position < $die_height / 2} {
        lappend misplaced "$name (far from the inner edge)"
    }
    if {$block_name eq "agave_top" && $name in {core_clk core_rst_n} && abs($position - $die_width / 2) > $centre_column / 2} {
        lappend misplaced "$name (outside the centre column)"
    }
}
judge pins/placed [expr {![llength $unplaced]}] "[llength $unplaced] ports without a pin [lrange $unplaced 0 4]"
judge pins/sides [expr {![llength $misplaced]}] "[llength $misplaced] pins off their edge [lrange $misplaced 0 4]"
judge pins/layers [expr {![llength $wrong_layer]}] \
    "[llength $wrong_layer] pins off $pin_layers($block_name) [lrange $wrong_layer 0 4]"

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------
set loose {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
            lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
judge supplies [expr {![llength $loose]}] "[llength $loose] supply pins off their supply net [lrange $loose 0 4]"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

set illegal {}
foreach macro $macros {
    set box [$macro getBBox]
    set name [$macro getName]
    if {[$macro getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} { lappend illegal "$name (not placed)" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend illegal "$name (outside the core)"
    }
    foreach other $macros {
        if {[string compare [$other getName] $name] <= 0} continue
        set second [$other getBBox]
        if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
            lappend illegal "$name overlaps [$other getName]"
        }
    }
}
judge macros/legal [expr {![llength $illegal]}] "[llength $macros] macros, [llength $illegal] illegal [lrange $illegal 0 4]"

# A macro pin is on grid when its centre lies on a routing track of its
# layer across the track direction, so the top's wires reach it straight.
proc on_track {value layer} {
    set grid [$::block findTrackGrid $layer]
    if {$grid eq "NULL"} { return 0 }
    if {[$layer getDirection] eq "HORIZONTAL"} {
        set count [$grid getNumGridPatternsY]
        set getter getGridPatternY
    } else {
        set count [$grid getNumGridPatternsX]
        set getter getGridPatternX
    }
    for {set index 0} {$index < $count} {incr index} {
        lassign [$grid $getter $index] origin lines step
        set offset [expr {$value - $origin}]
        if {$offset >= 0 && $offset % $step == 0 && $offset / $step < $lines} { return 1 }
    }
    return 0
}

set manufacturing [[ord::get_db_tech] getManufacturingGrid]
set off_grid {}
set pins_checked 0
foreach macro $macros {
    lassign [$macro getLocation] x y
    if {$manufacturing > 0 && ($x % $manufacturing || $y % $manufacturing)} {
        lappend off_grid "[$macro getName] (origin off the manufacturing grid)"
    }
    foreach iterm [$macro getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set mpins [[$iterm getMTerm] getMPins]
        if {![llength $mpins]} continue
        set layer [[lindex [[lindex $mpins 0] getGeometry] 0] getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
        set box [$iterm getBBox]
        if {[$layer getDirection] eq "HORIZONTAL"} {
            set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        } else {
            set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        }
        incr pins_checked
        if {![on_track $centre $layer]} {
            lappend off_grid "[$macro getName]/[[$iterm getMTerm] getName] ([$layer getName] at [format %.3f [microns $centre]])"
        }
    }
}
if {[llength $macros]} {
    judge macros/grid [expr {$pins_checked > 0 && ![llength $off_grid]}] \
        "$pins_checked macro pins checked, [llength $off_grid] off their layer's tracks [lrange $off_grid 0 4]"
}

if {$block_name eq "agave_top"} {
    # Lanes 0 to 3 stand upright in the south row, lanes 4 to 7 turned in the north row.
    set turned {}
    foreach lane {0 1 2 3 4 5 6 7} {
        set inst [$block findInst u_lane_$lane]
        set wanted [expr {$lane < 4 ? "R0" : "R180"}]
        if {$inst eq "NULL"} {
            lappend turned "u_lane_$lane (missing)"
        } elseif {[$inst getOrient] ne $wanted} {
            lappend turned "u_lane_$lane ([$inst getOrient], wanted $wanted)"
        }
    }

    set macros_by_name {}
    foreach macro $macros { lappend macros_by_name [$macro getName] }

    # Each lane's SRAMs face each other across their pin channel: the mirrored
    # one on the west with its pins east, the upright one on the east.
    set apart {}
    foreach lane {0 1 2 3 4 5 6 7} {
        set delay [lsearch -inline -glob $macros_by_name "*u_sram_delay_$lane\[./\]*"]
        set snapshot [lsearch -inline -glob $macros_by_name "*u_sram_snapshot_$lane\[./\]*"]
        if {$delay eq "" || $snapshot eq ""} {
            lappend turned "SRAM pair of lane $lane (missing)"
            continue
        }
        set delay [$block findInst $delay]
        set snapshot [$block findInst $snapshot]
        set pair [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [list $delay $snapshot]]
        lassign $pair west east
        if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
            lappend turned "SRAM pair of lane $lane ([$west getOrient] and [$east getOrient], wanted MY and R0)"
        }
        set gap [microns [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
        if {abs($gap - $pin_channel) > 0.5} { lappend apart "lane $lane ([format %.2f $gap] um)" }
    }
    judge macros/orientation [expr {![llength $turned]}] "[llength $turned] faults [lrange $turned 0 4]"
    judge macros/pin_channel [expr {![llength $apart]}] "[llength $apart] pairs not $pin_channel um apart [lrange $apart 0 4]"

    # Every SRAM stands in the spine between the lane rows, inside the
    # column of the lane that it serves.
    set strays {}
    set south_top [expr {[[[$block findInst u_lane_0] getBBox] yMax]}]
    set north_bottom [expr {[[[$block findInst u_lane_7] getBBox] yMin]}]
    foreach macro $macros {
        if {![regexp {u_sram_(delay|snapshot)_([0-7])} [$macro getName] -> kind lane]} continue
        set box [$macro getBBox]
        set lane_box [[$block findInst u_lane_$lane] getBBox]
        if {[$box yMin] < $south_top || [$box yMax] > $north_bottom} {
            lappend strays "[$macro getName] (outside the spine)"
        } elseif {[$box xMin] < [$lane_box xMin] || [$box xMax] > [$lane_box xMax]} {
            lappend strays "[$macro getName] (outside the column of lane $lane)"
        }
    }
    judge macros/spine [expr {![llength $strays]}] "[llength $strays] SRAMs out of place [lrange $strays 0 4]"

    # Plain channels join lanes 0-1, 2-3, 4-5 and 6-7.
    set wide {}
    foreach {first second} {0 1 2 3 4 5 6 7} {
        set one [$block findInst u_lane_$first]
        set two [$block findInst u_lane_$second]
        if {$one eq "NULL" || $two eq "NULL"} continue
        set gap [microns [expr {max([[$two getBBox] xMin] - [[$one getBBox] xMax], [[$one getBBox] xMin] - [[$two getBBox] xMax])}]]
        if {$gap > $channel_max} { lappend wide "lanes $first-$second ([format %.2f $gap] um)" }
    }
    judge channels [expr {![llength $wide]}] "[llength $wide] channels over $channel_max um [lrange $wide 0 4]"

    # The centre column holds the keep-out between lanes 5 and 6 and the
    # roots between lanes 1 and 2.
    set narrow {}
    foreach {first second} {1 2 6 5} {
        set one [$block findInst u_lane_$first]
        set two [$block findInst u_lane_$second]
        if {$one eq "NULL" || $two eq "NULL"} continue
        set gap [microns [expr {[[$two getBBox] xMin] - [[$one getBBox] xMax]}]]
        if {$gap < [lindex $keepout_size 0] || $gap > $centre_column + 1.0} {
            lappend narrow "lanes $first-$second ([format %.2f $gap] um)"
        }
    }
    judge channels/centre [expr {![llength $narrow]}] \
        "[llength $narrow] centre column gaps outside [lindex $keepout_size 0] to [expr {$centre_column + 1.0}] um [lrange $narrow 0 4]"

    # ------------------------------------------------------------------------------
    # Keep-out
    # ------------------------------------------------------------------------------
    lassign $keepout_size keepout_width keepout_height
    set found {}
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        set width [microns [$box getDX]]
        set height [microns [$box getDY]]
        set centre [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        if {abs($width - $keepout_width) < 0.1 && abs($height - $keepout_height) < 0.1
            && abs($centre - $die_width / 2) < 0.5 && [microns [$box yMax]] >= $die_height - 0.5} {
            set found $box
        }
    }
    if {$found eq ""} {
        judge keepout 0 "no $keepout_width x $keepout_height um blockage at the middle of the north edge"
    } else {
        set inside {}
        foreach inst [$block getInsts] {
            set box [$inst getBBox]
            if {[$box xMin] < [$found xMax] && [$found xMin] < [$box xMax] && [$box yMin] < [$found yMax] && [$found yMin] < [$box yMax]} {
                lappend inside [$inst getName]
            }
        }
        judge keepout [expr {![llength $inside]}] "[llength $inside] instances inside the keep-out [lrange $inside 0 4]"

        # Every routing layer is obstructed over the whole keep-out.
        set open_layers {}
        foreach level {1 2 3 4 5 6 7} {
            set covered 0
            foreach obstruction [$block getObstructions] {
                set box [$obstruction getBBox]
                if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M$level"} continue
                if {[$box xMin] <= [$found xMin] && [$box yMin] <= [$found yMin]
                    && [$box xMax] >= [$found xMax] && [$box yMax] >= [$found yMax]} {
                    set covered 1
                }
            }
            if {!$covered} { lappend open_layers M$level }
        }
        judge keepout/layers [expr {![llength $open_layers]}] "[llength $open_layers] layers open in the keep-out $open_layers"

        set crossing {}
        foreach row [$block getRows] {
            if {[overlaps [$row getBBox] $found]} { lappend crossing [$row getName] }
        }
        foreach term [$block getBTerms] {
            foreach bpin [$term getBPins] {
                foreach box [$bpin getBoxes] {
                    if {[overlaps $box $found]} { lappend crossing [$term getName] }
                }
            }
        }
        foreach net [$block getNets] {
            if {![$net isSpecial]} continue
            foreach swire [$net getSWires] {
                foreach box [$swire getWires] {
                    if {[overlaps $box $found]} {
                        lappend crossing "[$net getName] wire"
                        break
                    }
                }
            }
        }
        judge keepout/clear [expr {![llength $crossing]}] \
            "[llength $crossing] rows, pins or supply wires in the keep-out [lrange [lsort -unique $crossing] 0 4]"
    }

    # --------------------------------------------------------------------------
    # Power grid
    # --------------------------------------------------------------------------
    # Straps on every grid layer for both supplies, block pins on the top
    # layer, M5 straps over each SRAM and M6 straps over each lane.
    foreach supply {VDD VSS} {
        set net [$block findNet $supply]
        if {$net eq "NULL" || ![$net isSpecial]} {
            judge grid/$supply 0 "no special net $supply"
            continue
        }
        array unset boxes
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} continue
                lappend boxes([[$box getTechLayer] getName]) $box
            }
        }
        set missing {}
        foreach layer $grid_layers {
            if {![info exists boxes($layer)]} { lappend missing $layer }
        }
        set counts [lmap layer $grid_layers {expr {[info exists boxes($layer)] ? "$layer [llength $boxes($layer)]" : "$layer 0"}}]
        judge grid/$supply/layers [expr {![llength $missing]}] "wires by layer: [join $counts {, }]"

        set pin_layers_found {}
        set term [$block findBTerm $supply]
        if {$term ne "NULL"} {
            foreach bpin [$term getBPins] {
                foreach box [$bpin getBoxes] { lappend pin_layers_found [[$box getTechLayer] getName] }
            }
        }
        set pin_layers_found [lsort -unique $pin_layers_found]
        judge grid/$supply/pins [expr {$pin_layers_found eq $supply_pin_layer}] \
            "block pins on [expr {[llength $pin_layers_found] ? $pin_layers_found : "no layer"}], wanted $supply_pin_layer"

        set bare {}
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {![$master isBlock]} continue
            set layer [expr {[$master getName] eq "agave_lane" ? "M6" : "M5"}]
            set fed 0
            foreach box [expr {[info exists boxes($layer)] ? $boxes($layer) : {}}] {
                if {[overlaps $box [$inst getBBox]]} { set fed 1; break }
            }
            if {!$fed} { lappend bare "[$inst getName] (no $layer strap)" }
        }
        judge grid/$supply/macros [expr {![llength $bare]}] "[llength $bare] macros without straps [lrange $bare 0 4]"
    }
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
# A chain is followed from its scan_in port through scan inputs, lockup
# latches and delay or buffer cells until it reaches a scan_out port.
proc next_stage {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDF* $master] && $pin eq "SI"} { return $inst }
        if {[string match DLL* $master] && $pin eq "D"} { return $inst }
        if {[regexp {^(BUF|HB|INV)} $master] && $pin eq "A"} { return $inst }
    }
    return ""
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return "NULL"
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} { incr scan_flops }
}

if {$stage eq "floorplan"} {
    puts "NOTE scan: $scan_flops scan flops, chains are stitched after global placement and were not followed"
} elseif {$scan_flops == 0} {
    puts "NOTE scan: no scan flop is placed yet, so the chains were not counted"
} else {
    set chains 0
    set on_chain 0
    set broken {}
    foreach term [$block getBTerms] {
        if {![string match scan_in* [$term getName]]} continue
        set net [$term getNet]
        set ended ""
        for {set step 0} {$step < 100000 && $net ne "NULL"} {incr step} {
            foreach other [$net getBTerms] {
                if {[string match scan_out* [$other getName]]} { set ended [$other getName] }
            }
            if {$ended ne ""} break
            set inst [next_stage $net]
            if {$inst eq ""} break
            if {[string match SDF* [[$inst getMaster] getName]]} { incr on_chain }
            set net [output_net $inst]
        }
        if {$ended ne ""} {
            incr chains
        } else {
            lappend broken [$term getName]
        }
    }
    judge scan/chains [expr {$chains == $chain_count($block_name) && ![llength $broken]}] \
        "$chains chains reach a scan output, target $chain_count($block_name), broken [lrange $broken 0 4]"
    judge scan/flops [expr {$on_chain == $scan_flops}] "$on_chain of $scan_flops scan flops on a chain"
}

puts "floorplan: $passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
