# ==============================================================================
# floorplan.tcl  agave_lane outline, rows, taps and pins
# ==============================================================================

source flow/lib/open.tcl
source flow/lib/pins.tcl
source flow/lib/scan.tcl

read_kit_lefs
read_verilog $build_dir/synth.v
link_design $design
apply_constraints

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------
# The starting utilization counts the scan flops.
scan_swap

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
# The outline stays at its size at RTL freeze, so the lane's abstract at the
# top does not change with the netlist.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set row_height  0.270
set site_width  0.054
set core_height [expr {$core_rows * $row_height}]
set core_width  [expr {$core_sites * $site_width}]
set start_utilization [expr {$cell_area / ($core_height * $core_width)}]

set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
                     [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
    -site $kit_site
source $kit_dir/openRoad/make_tracks.tcl

set stream [open $report_dir/floorplan.txt w]
puts $stream [format "%-16s %10.2f" cell_area_um2 $cell_area]
puts $stream [format "%-16s %10.1f" utilization_pct [expr {100.0 * $start_utilization}]]
puts $stream [format "%-16s %10.3f" core_width_um $core_width]
puts $stream [format "%-16s %10.3f" core_height_um $core_height]
puts $stream [format "%-16s %10d" core_rows $core_rows]
puts $stream [format "%-16s %10.3f" die_width_um $die_width]
puts $stream [format "%-16s %10.3f" die_height_um $die_height]
close $stream

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------
tapcell -distance 25 -tapcell_master $kit_tap -endcap_master $kit_tap

# ------------------------------------------------------------------------------
# Pins on the inner edge
# ------------------------------------------------------------------------------
# The lane stands R0 in the south row and R180 in the north row, so its north
# edge faces the spine in both. Each column of the spine holds the south
# lane's SRAM pair in its west half and the north lane's pair in its east
# half. Centring the SRAM pins a quarter of the width from the west corner
# puts them under the pair's pin channel in both orientations.
set sram_pitch   0.096
set signal_pitch 0.144
set group_gap    0.960

set sram_pins [ports_in_order {dly_ce dly_we dly_addr* dly_wdata* dly_rdata*
    snap_rdata* snap_wdata* snap_addr* snap_we snap_ce}]
set rx_pins [ports_in_order {rx_q* rx_i* rx_gain* rx_ovr rx_valid rx_rst_n rx_clk}]
set ring_side_pins [ports_in_order {ring_clk ring_reset_n}]
set reference_pins [ports_in_order {ref_valid ref_data* ref_fault ref_pop ref_flush}]
set control_pins [ports_in_order {sym_start core_reset_n ring_core_reset_n core_clk
    scan_mode scan_en scan_in* scan_out*}]
set output_pins [ports_in_order {out_valid out_gain* out_i* out_q*}]

set sram_start [expr {$die_width / 4 - [llength $sram_pins] * $sram_pitch / 2}]
set east [place_pin_row $sram_pins north $sram_start $sram_pitch M5]

# Westward from the SRAM pins: rx inputs, then the ring clock and reset
# beside the ring input corner.
set west [expr {$sram_start - $group_gap}]
set west [place_pin_row [lreverse $rx_pins] north $west $signal_pitch M5 -1]
set west [place_pin_row [lreverse $ring_side_pins] north [expr {$west - $group_gap}] $signal_pitch M5 -1]

# Eastward: the reference FIFO port between the two pairs, then clock,
# resets and scan at the lane centre, then the cleaned samples.
set east [place_pin_row $reference_pins north [expr {$east + $group_gap}] $signal_pitch M5]
set east [place_pin_row $control_pins north [expr {$east + $group_gap}] $signal_pitch M5]
set east [place_pin_row $output_pins north [expr {$east + $group_gap}] $signal_pitch M5]

if {$west < $pin_margin || $east > $die_width - $pin_margin} {
    error "north edge pins span [format %.2f $west] to [format %.2f $east] um on a [format %.2f $die_width] um edge"
}

# ------------------------------------------------------------------------------
# Ring pins on the side edges
# ------------------------------------------------------------------------------
# The ring enters on the west side and leaves on the east side, at the ends
# nearest the spine, so each hop joins neighbouring lanes across one channel.
set ring_top [expr {$die_height - $pin_margin - 0.5}]
place_pin_row [ports_in_order {ring_in_valid ring_in_data*}] west $ring_top $signal_pitch M4 -1
place_pin_row [ports_in_order {ring_out_valid ring_out_data*}] east $ring_top $signal_pitch M4 -1

set unplaced {}
foreach term [$block getBTerms] {
    if {[llength [$term getBPins]] == 0} { lappend unplaced [$term getName] }
}
if {[llength $unplaced]} {
    error "ports without a pin: $unplaced"
}

save_stage 2_floorplan
