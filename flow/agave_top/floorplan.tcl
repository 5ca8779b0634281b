# ==============================================================================
# floorplan.tcl  agave_top outline, lanes, SRAMs, keep-out and pins
# ==============================================================================

source flow/lib/open.tcl
source flow/lib/pins.tcl
source flow/lib/scan.tcl

read_liberty [lane_liberty SS]
read_liberty $sram_lib
read_kit_lefs
read_lef $sram_lef
read_lef $lane_lef
read_verilog $build_dir/synth.v
link_design $design
apply_constraints

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------
scan_swap

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

proc to_dbu {value} {
    return [expr {round($value * $::dbu)}]
}

proc to_um {value} {
    return [expr {double($value) / $::dbu}]
}

proc snap_down {value grid} {
    return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# Centre of an instance pin in um, along x or y.
proc pin_centre {iterm axis} {
    set box [$iterm getBBox]
    if {$axis eq "x"} {
        return [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
    return [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Pins of an instance whose terminal name matches a glob.
proc inst_pins {inst pattern} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[string match $pattern [[$iterm getMTerm] getName]]} { lappend found $iterm }
    }
    return $found
}

proc mean_centre {iterms axis} {
    set sum 0.0
    foreach iterm $iterms {
        set sum [expr {$sum + [pin_centre $iterm $axis]}]
    }
    return [expr {$sum / [llength $iterms]}]
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
# Four lanes, two plain channels and the centre column set the width. The
# height is half of it, and what the two lane rows leave is the spine.
set lane_master [[ord::get_db] findMaster agave_lane]
set lane_width  [to_um [$lane_master getWidth]]
set lane_height [to_um [$lane_master getHeight]]
set sram_master [[ord::get_db] findMaster fakeram7_256x32]
set sram_width  [to_um [$sram_master getWidth]]
set sram_height [to_um [$sram_master getHeight]]

# A width of whole site pairs keeps the half height on the site grid.
set die_width   [expr {2 * $die_margin + 4 * $lane_width + 2 * $lane_channel + $centre_column}]
set die_width   [expr {ceil($die_width / 0.108 - 1e-6) * 0.108}]
set die_height  [expr {$die_width / 2}]
set spine       [expr {$die_height - 2 * $die_margin - 2 * $lane_height}]

if {$spine < $sram_height + 4 * $macro_halo} {
    error "the spine is [format %.2f $spine] um, too low for [format %.1f $sram_height] um SRAMs"
}

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
                     [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
    -site $kit_site
source $kit_dir/openRoad/make_tracks.tcl

# ------------------------------------------------------------------------------
# Lanes
# ------------------------------------------------------------------------------
# The south row holds lanes 0 to 3 west to east, upright. The north row holds
# lanes 4 to 7 east to west, turned R180, so every lane's pin edge faces the
# spine and lane 7 - k stands above lane k.
set columns [list $die_margin]
lappend columns [expr {[lindex $columns 0] + $lane_width + $lane_channel}]
lappend columns [expr {[lindex $columns 1] + $lane_width + $centre_column}]
lappend columns [expr {[lindex $columns 2] + $lane_width + $lane_channel}]
set south_row $die_margin
set north_row [expr {$die_height - $die_margin - $lane_height}]

# Moves a lane by less than one track so that its M5 edge pins and its M4
# ring pins land on the top's routing tracks.
proc align_to_tracks {inst} {
    set vertical   [$inst findITerm core_clk]
    set horizontal [$inst findITerm ring_in_valid]
    set x [pin_centre $vertical x]
    set y [pin_centre $horizontal y]
    set dx [expr {[snap_track $x M5 x] - $x}]
    set dy [expr {[snap_track $y M4 y] - $y}]
    set location [$inst getLocation]
    $inst setLocation [expr {[lindex $location 0] + [to_dbu $dx]}] [expr {[lindex $location 1] + [to_dbu $dy]}]
}

set lanes {0 1 2 3 4 5 6 7}
foreach lane $lanes {
    set inst [$block findInst u_lane_$lane]
    if {$lane < 4} {
        set x [lindex $columns $lane]
        set y $south_row
        set orient R0
    } else {
        set x [lindex $columns [expr {7 - $lane}]]
        set y $north_row
        set orient R180
    }
    $inst setOrient $orient
    $inst setLocation [to_dbu $x] [to_dbu $y]
    align_to_tracks $inst
    $inst setPlacementStatus FIRM
}

# ------------------------------------------------------------------------------
# SRAMs
# ------------------------------------------------------------------------------
# Each lane's delay and snapshot SRAMs stand upright in the spine under the
# lane's SRAM pins, pins facing across a pin channel. The pair member whose
# lane pins lie west is mirrored (MY) so that its pins face east. Columns on
# the site grid and rows on the 2.16 um grid keep the M4 pins on tracks.
# Each pair is moved outward from its lane's pins, away from the middle of
# the column, which widens the room for the two reference FIFOs there.
set spine_bottom [expr {$south_row + $lane_height}]
set spine_top    [expr {$north_row}]
set sram_y [expr {round(($spine_bottom + ($spine - $sram_height) / 2) / 2.16) * 2.16}]

proc sram_of {kind lane} {
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ne "fakeram7_256x32"} continue
        if {[string match "u_sram_${kind}_$lane\[./\]*" [$inst getName]]} { return $inst }
    }
    error "no $kind SRAM for lane $lane"
}

foreach lane $lanes {
    set lane_inst [$block findInst u_lane_$lane]
    set delay     [sram_of delay $lane]
    set snapshot  [sram_of snapshot $lane]
    set delay_x    [mean_centre [inst_pins $lane_inst dly_*] x]
    set snapshot_x [mean_centre [inst_pins $lane_inst snap_*] x]
    set lane_box   [$lane_inst getBBox]
    set middle     [to_um [expr {([$lane_box xMin] + [$lane_box xMax]) / 2}]]
    set centre     [expr {($delay_x + $snapshot_x) / 2}]
    set centre     [expr {$centre + ($centre < $middle ? -$sram_offset : $sram_offset)}]

    if {$delay_x < $snapshot_x} {
        set west $delay
        set east $snapshot
    } else {
        set west $snapshot
        set east $delay
    }
    set west_x [snap_down [expr {$centre - $sram_channel / 2 - $sram_width}] 0.054]
    set east_x [expr {$west_x + $sram_width + $sram_channel}]

    $west setOrient MY
    $west setLocation [to_dbu $west_x] [to_dbu $sram_y]
    $east setOrient R0
    $east setLocation [to_dbu $east_x] [to_dbu $sram_y]
    $west setPlacementStatus FIRM
    $east setPlacementStatus FIRM

    set pair_west($lane) $west_x
    set pair_east($lane) [expr {$east_x + $sram_width}]
    set pair_centre($lane) $centre
}

# ------------------------------------------------------------------------------
# Keep-out
# ------------------------------------------------------------------------------
# The process monitor and thermal sensor of the chip sit here. Cells and
# every routing layer are blocked, and the power grid stops at its edge.
lassign $keepout_size keepout_width keepout_height
set keepout [list \
    [to_dbu [expr {$die_width / 2 - $keepout_width / 2}]] \
    [to_dbu [expr {$die_height - $keepout_height}]] \
    [to_dbu [expr {$die_width / 2 + $keepout_width / 2}]] \
    [to_dbu $die_height]]

odb::dbBlockage_create $block {*}$keepout
foreach level {1 2 3 4 5 6 7} {
    odb::dbObstruction_create $block [$tech findLayer M$level] {*}$keepout
}

# ------------------------------------------------------------------------------
# Rows and taps
# ------------------------------------------------------------------------------
# Rows are cut around the lanes and SRAMs by tapcell, but not around a
# blockage, so the rows that cross the keep-out, or end within the halo below
# it, are split here first. The grid cuts the rails of a row that ends just
# below the keep-out, which left a tap there without ground (run
# top_route_2).
set halo [to_dbu $macro_halo]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= [lindex $keepout 1] - $halo || [$box xMax] <= [lindex $keepout 0] || [$box xMin] >= [lindex $keepout 2]} continue
    set site  [$row getSite]
    set pitch [$site getWidth]
    set name  [$row getName]
    set orient [$row getOrient]
    set y [$box yMin]
    set west_sites [expr {([lindex $keepout 0] - $halo - [$box xMin]) / $pitch}]
    set east_x [expr {[$box xMin] + (([lindex $keepout 2] + $halo - [$box xMin] + $pitch - 1) / $pitch) * $pitch}]
    set east_sites [expr {([$box xMax] - $east_x) / $pitch}]
    odb::dbRow_destroy $row
    if {$west_sites > 0} {
        odb::dbRow_create $block ${name}_west $site [$box xMin] $y $orient HORIZONTAL $west_sites $pitch
    }
    if {$east_sites > 0} {
        odb::dbRow_create $block ${name}_east $site $east_x $y $orient HORIZONTAL $east_sites $pitch
    }
}

tapcell -distance 25 -tapcell_master $kit_tap -endcap_master $kit_tap \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# ------------------------------------------------------------------------------
# Lane sample pins on the south edge
# ------------------------------------------------------------------------------
# Each lane's JESD pins stand in its own column, right under the lane's rx
# pins and in their order, so the wires run straight north across the south
# lane on M6 and M7.
set signal_pitch 0.144
set dense_pitch  0.096

foreach lane $lanes {
    set lane_inst [$block findInst u_lane_$lane]
    set ports [ports_in_order [list rx${lane}_* rx_clk_$lane rx_rst_n_$lane]]
    set order {}
    foreach port $ports {
        regsub "^rx${lane}_" $port rx_ pin
        regsub "^(rx_clk|rx_rst_n)_$lane\$" $pin {\1} pin
        lappend order [list $port [pin_centre [$lane_inst findITerm $pin] x]]
    }
    set order [lsort -real -index 1 $order]
    set first [lindex $order 0 1]
    set last  [lindex $order end 1]
    set start [expr {($first + $last) / 2 - ([llength $order] - 1) * $signal_pitch / 2}]
    place_pin_row [lmap item $order {lindex $item 0}] south $start $signal_pitch M5
}

# ------------------------------------------------------------------------------
# Reference and core clock pins on the south edge
# ------------------------------------------------------------------------------
# core_clk and core_rst_n sit at the centre of the edge, with the reference
# input just west of them in the centre column.
set centre [expr {$die_width / 2}]
place_pin_row {core_clk core_rst_n} south $centre $signal_pitch M5
set reference_pins [ports_in_order {ref_clk ref_rst_n txref_valid txref_i* txref_q*}]
place_pin_row $reference_pins south [expr {$centre - 1.0}] $signal_pitch M5 -1

# ------------------------------------------------------------------------------
# Cleaned-sample pins on the north edge
# ------------------------------------------------------------------------------
# The output bank sits under the keep-out, so the pins of the western lanes
# run west from its corner and those of the eastern lanes east.
proc output_pins {lane} {
    return [ports_in_order [list out${lane}_valid out${lane}_gain* out${lane}_i* out${lane}_q*]]
}

set west_pins {}
foreach lane {1 6 0 7} {
    lappend west_pins {*}[output_pins $lane]
}
set east_pins {}
foreach lane {2 5 3 4} {
    lappend east_pins {*}[output_pins $lane]
}
set keepout_west [to_um [lindex $keepout 0]]
set keepout_east [to_um [lindex $keepout 2]]
place_pin_row $west_pins north [expr {$keepout_west - 0.5}] $dense_pitch M5 -1
place_pin_row $east_pins north [expr {$keepout_east + 0.5}] $dense_pitch M5

# ------------------------------------------------------------------------------
# Ring, strobe and test pins on the west edge
# ------------------------------------------------------------------------------
# The ring leaves the top node toward lane 0 in the south row and returns
# from lane 7 in the north row, so its input sits low and its output high.
set west_edge_pins [ports_in_order {scan_in* ring_clk ring_rst_n ring_in_valid ring_in_data*
    sym_strobe scan_clk scan_mode scan_en ring_out_valid ring_out_data* scan_out*}]
set start [expr {$die_height / 2 - ([llength $west_edge_pins] - 1) * $signal_pitch / 2}]
place_pin_row $west_edge_pins west $start $signal_pitch M4

set unplaced {}
foreach term [$block getBTerms] {
    if {[llength [$term getBPins]] == 0} { lappend unplaced [$term getName] }
}
if {[llength $unplaced]} {
    error "ports without a pin: $unplaced"
}

# ------------------------------------------------------------------------------
# Placement regions
# ------------------------------------------------------------------------------
# Each unit that the data flow pins to one spot is fenced in an exclusive
# region. Its registers are found by name or by what they drive, and the
# flattened gates between two of its registers join them. Gates on a unit's
# edge and repair buffers stay outside and follow by placement pull.
proc cells_named {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string match $pattern [$inst getName]] && [[$inst getMaster] getType] eq "CORE"} {
            lappend found $inst
        }
    }
    return $found
}

# Gates reached from the given nets through gates alone, forward to their
# loads or backward to their drivers, and the registers where the search
# stops. Returns the two lists.
proc cone {nets direction} {
    set gates [dict create]
    set registers [dict create]
    set seen [dict create]
    set frontier $nets
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            if {$net eq "NULL" || [dict exists $seen $net]} continue
            dict set seen $net 1
            foreach iterm [$net getITerms] {
                if {$direction eq "forward" && ![$iterm isInputSignal]} continue
                if {$direction eq "backward" && ![$iterm isOutputSignal]} continue
                set cell [$iterm getInst]
                set master [$cell getMaster]
                if {[$master getType] ne "CORE"} continue
                if {[$master isSequential]} {
                    dict set registers $cell 1
                    continue
                }
                if {[dict exists $gates $cell]} continue
                dict set gates $cell 1
                foreach other [$cell getITerms] {
                    if {($direction eq "forward" && [$other isOutputSignal])
                        || ($direction eq "backward" && [$other isInputSignal])} {
                        lappend next [$other getNet]
                    }
                }
            }
        }
        set frontier $next
    }
    return [list [dict keys $gates] [dict keys $registers]]
}

proc pin_nets {insts direction} {
    set nets {}
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            if {($direction eq "output" && [$iterm isOutputSignal])
                || ($direction eq "input" && [$iterm isInputSignal])} {
                lappend nets [$iterm getNet]
            }
        }
    }
    return $nets
}

# A unit is its registers, the gates between two of them, and the gates
# between them and the ports or lane pins that the unit serves.
proc unit_cells {registers anchors} {
    set forward  [lindex [cone [concat [pin_nets $registers output] $anchors] forward] 0]
    set backward [lindex [cone [concat [pin_nets $registers input] $anchors] backward] 0]
    set cells $registers
    foreach gate $forward {
        if {$gate in $backward} { lappend cells $gate }
    }
    return [lsort -unique $cells]
}

proc port_nets {patterns} {
    return [lmap port [ports_in_order $patterns] {[$::block findBTerm $port] getNet}]
}

proc cell_area {cells} {
    set area 0.0
    foreach inst $cells {
        set master [$inst getMaster]
        set area [expr {$area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
    }
    return $area
}

proc make_region {name box members} {
    lassign $box x1 y1 x2 y2
    set region [odb::dbRegion_create $::block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [to_dbu $x1] [to_dbu $y1] [to_dbu $x2] [to_dbu $y2]
    set group [odb::dbGroup_create $region $name]
    # Members join in name order. A list of handles sorts by address, which
    # changes from one session to the next, and the group's order steers
    # global placement: two clean runs of one commit (signoff_9 and
    # signoff_10) placed the top apart and met setup at the routed top's
    # ECO by +103.95 and +66.33 ps.
    set named [dict create]
    foreach inst $members {
        dict set named [$inst getName] $inst
    }
    set members [lmap inst_name [lsort [dict keys $named]] {dict get $named $inst_name}]
    foreach inst $members {
        $group addInst $inst
    }
    set area [cell_area $members]
    puts [format "region %-18s %5d cells %7.1f um2 in %5.1f x %5.1f um, %3.0f %%" $name \
        [llength $members] $area [expr {$x2 - $x1}] [expr {$y2 - $y1}] \
        [expr {100 * $area / ($x2 - $x1) / ($y2 - $y1)}]]
}

set region_bottom [expr {$spine_bottom + $macro_halo}]
set region_top    [expr {$spine_top - $macro_halo}]

# Reference FIFO of each lane, beside the lane's SRAM pair on the side of
# its reference pins and up to the middle of the column.
foreach lane $lanes {
    set lane_inst [$block findInst u_lane_$lane]
    set lane_box [$lane_inst getBBox]
    set middle [to_um [expr {([$lane_box xMin] + [$lane_box xMax]) / 2}]]
    set reference_x [mean_centre [inst_pins $lane_inst ref_*] x]
    if {$reference_x > $pair_centre($lane)} {
        set box [list [expr {$pair_east($lane) + $macro_halo}] $region_bottom $middle $region_top]
    } else {
        set box [list $middle $region_bottom [expr {$pair_west($lane) - $macro_halo}] $region_top]
    }
    set anchors [lmap iterm [inst_pins $lane_inst ref_*] {$iterm getNet}]
    set registers [concat [cells_named u_reference_channel_$lane.*] \
        [lindex [cone $anchors backward] 1]]
    make_region reference_fifo_$lane $box [unit_cells $registers $anchors]
}

# Output bank right under the keep-out and as wide, its height set for a
# quarter of the area to be cells. The bank's hold buffers join its fence,
# and at half (top_route_7) they filled it to 80 % and the global route
# overflowed around it.
set anchors [port_nets out*]
set members [unit_cells [lindex [cone $anchors backward] 1] $anchors]
set bank_height [expr {ceil(4.0 * [cell_area $members] / $keepout_width / 0.27) * 0.27}]
set box [list $keepout_west [expr {$die_height - $keepout_height - $bank_height}] $keepout_east \
    [expr {$die_height - $keepout_height}]]
make_region output_bank $box $members

# Reference input registers at the south end of the centre column, over
# the reference and core clock pins, with the core_clk and ref_clk muxes so
# that both clock roots start there too.
set anchors [port_nets txref_*]
set members [concat [unit_cells [lindex [cone $anchors forward] 1] $anchors] \
    [cells_named u_core_clock_mux.*] [cells_named u_ref_clock_mux.*]]
set pin_span {}
foreach port [concat $reference_pins core_clk core_rst_n] {
    set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    lappend pin_span [to_um [$pin_box xMin]]
}
set pin_span [lsort -real $pin_span]
set box_west [expr {[lindex $pin_span 0] - 1.0}]
set box_east [expr {[lindex $pin_span end] + 1.0}]
set input_height [expr {ceil(2.0 * [cell_area $members] / ($box_east - $box_west) / 0.27) * 0.27}]
set box [list $box_west $core_margin $box_east [expr {$core_margin + $input_height}]]
make_region reference_input $box $members

# Ring master node, top registers and symbol timer at the west end of the
# spine, between the ring pins and lane 0's SRAM pair. Registers on the
# units' ports keep the names of the top nets that they drive.
set anchors [port_nets {ring_in_* ring_out_* sym_strobe}]
set registers [concat [lindex [cone $anchors forward] 1] [lindex [cone $anchors backward] 1]]
foreach pattern {u_ring_node.* u_top_registers.* u_symbol_timer.* top_reg_* top_ring_* symbol_*
                 strobe_interval* missing_strobe* early_strobe* lane_sym_start* ring_in_*_port*} {
    lappend registers {*}[cells_named $pattern]
}
set members [concat [unit_cells [lsort -unique $registers] $anchors] [cells_named u_ring_clock_mux.*]]
set box [list $core_margin $region_bottom [expr {$pair_west(0) - $macro_halo}] $region_top]
make_region ring_master $box $members

# ------------------------------------------------------------------------------
# Outline report
# ------------------------------------------------------------------------------
# Channels, column and margins as placed, after the lanes moved onto tracks.
proc lane_edge {lane side} {
    set box [[$::block findInst u_lane_$lane] getBBox]
    return [to_um [$box $side]]
}

set stream [open $report_dir/floorplan.txt w]
puts $stream [format "%-18s %10.3f" lane_width_um $lane_width]
puts $stream [format "%-18s %10.3f" lane_height_um $lane_height]
puts $stream [format "%-18s %10.3f" die_width_um $die_width]
puts $stream [format "%-18s %10.3f" die_height_um $die_height]
puts $stream [format "%-18s %10.3f" spine_um [expr {[lane_edge 7 yMin] - [lane_edge 0 yMax]}]]
puts $stream [format "%-18s %10.3f" channel_0_1_um [expr {[lane_edge 1 xMin] - [lane_edge 0 xMax]}]]
puts $stream [format "%-18s %10.3f" channel_2_3_um [expr {[lane_edge 3 xMin] - [lane_edge 2 xMax]}]]
puts $stream [format "%-18s %10.3f" channel_4_5_um [expr {[lane_edge 4 xMin] - [lane_edge 5 xMax]}]]
puts $stream [format "%-18s %10.3f" channel_6_7_um [expr {[lane_edge 6 xMin] - [lane_edge 7 xMax]}]]
puts $stream [format "%-18s %10.3f" centre_column_um [expr {[lane_edge 2 xMin] - [lane_edge 1 xMax]}]]
puts $stream [format "%-18s %10.3f" margin_west_um [lane_edge 0 xMin]]
puts $stream [format "%-18s %10.3f" margin_east_um [expr {$die_width - [lane_edge 3 xMax]}]]
puts $stream [format "%-18s %10.3f" margin_south_um [lane_edge 0 yMin]]
puts $stream [format "%-18s %10.3f" margin_north_um [expr {$die_height - [lane_edge 7 yMax]}]]
close $stream

save_stage 2_floorplan
