# ==============================================================================
# place.tcl  agave_top placement, repair and legalization
# ==============================================================================

source flow/lib/open.tcl
read_liberty [lane_liberty SS]
read_liberty $sram_lib
open_stage 3_pdn

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------
# Outputs get no buffer, because the inverter behind each output bank flop
# already drives its pin. buffer_ports passes over inputs under case
# analysis, so the scan controls get their buffers by name.
buffer_ports -inputs -buffer_cell $kit_buffer
foreach port {scan_mode scan_en} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    insert_buffer -net [$net getName] -buffer_cell $kit_buffer \
        -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------
# Global placement counts each placement blockage into every fence region
# as fixed area, which drives the fenced units' utilization negative and
# stops it (GPL-0304). The keep-out holds no rows, so its blockage is lifted
# for global placement alone and restored before repair and legalization.
set block [ord::get_db_block]
set blockages {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBlockage_destroy $blockage
}

global_placement -timing_driven -density $place_density

foreach box $blockages {
    odb::dbBlockage_create $block {*}$box
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
source flow/agave_top/scan.tcl

# ------------------------------------------------------------------------------
# Design repair
# ------------------------------------------------------------------------------
repair_with_scan_controls
repair_tie_fanout -separation 0.5 [lindex $kit_tie_low 0]/[lindex $kit_tie_low 1]
repair_tie_fanout -separation 0.5 [lindex $kit_tie_high 0]/[lindex $kit_tie_high 1]

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------
detailed_placement
optimize_mirroring

# Legalization stretches a few long spine nets past the slew limit, so the
# repair runs once more on the legal placement.
repair_with_scan_controls
detailed_placement
check_placement -verbose

# New buffers join the supply rules kept in the database.
global_connect

save_stage 4_place
file copy -force $build_dir/4_place.odb $build_dir/placed.odb
write_verilog $build_dir/placed.v

# ------------------------------------------------------------------------------
# Timing by clock and across the lane and SRAM boundaries
# ------------------------------------------------------------------------------
estimate_parasitics -placement

set lane_outputs [get_pins -of_objects [get_cells u_lane_*] -filter "direction == output"]
set sram_pins    [get_pins -of_objects [get_cells -hierarchical *u_macro]]
group_path -name into_lanes   -to      [get_cells u_lane_*]
group_path -name out_of_lanes -through $lane_outputs
group_path -name sram         -through $sram_pins

report_slack_by_group $report_dir/place_timing.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report_dir/place_paths.txt
report_checks -path_delay max -path_group into_lanes -group_path_count 3 \
    -fields {slew cap fanout} -digits 1 > $report_dir/place_paths_into_lanes.txt
report_checks -path_delay max -path_group out_of_lanes -group_path_count 3 \
    -fields {slew cap fanout} -digits 1 > $report_dir/place_paths_out_of_lanes.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.txt
check_setup -verbose > $report_dir/place_check_setup.txt

# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------
report_cells $report_dir/place_cells.txt
report_design_area > $report_dir/place_area.txt

# Utilization of the top's own rows, and of the core with the lanes and
# SRAMs counted in.
set dbu [$block getDbUnitsPerMicron]
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $size}]
    } else {
        set cell_area [expr {$cell_area + $size}]
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set stream [open $report_dir/place_cells.txt a]
puts $stream [format "%-16s %10.1f" row_area_um2 $row_area]
puts $stream [format "%-16s %10.1f" row_util_pct [expr {100.0 * $cell_area / $row_area}]]
puts $stream [format "%-16s %10.1f" macro_area_um2 $macro_area]
puts $stream [format "%-16s %10.1f" core_util_pct [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $stream

# ------------------------------------------------------------------------------
# Global route estimate
# ------------------------------------------------------------------------------
# The route is not kept. It shows whether the channels, the spine and the M6
# and M7 crossings over the lanes have room.
set_routing_layers -signal [join $routing_layers -]
global_route -allow_congestion -congestion_report_file $report_dir/place_congestion.rpt -verbose
