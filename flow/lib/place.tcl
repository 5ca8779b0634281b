# ==============================================================================
# place.tcl  global placement, design repair and legalization
# ==============================================================================

source flow/lib/open.tcl
open_stage 3_pdn

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------
# Outputs get no buffer: every output flop has only QN, so an inverter
# already drives each output pin, and a buffer behind it would cost 45 ps of
# the 150 ps output window. buffer_ports passes over inputs under case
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
global_placement -timing_driven -density $place_density

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
source flow/$::env(BLOCK)/scan.tcl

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

# Legalization stretches a few nets past the slew limit, so the repair runs
# once more on the legal placement.
repair_with_scan_controls
detailed_placement
check_placement -verbose

# Port buffers and repair buffers join the supply rules kept in the database.
global_connect

save_stage 4_place
file copy -force $build_dir/4_place.odb $build_dir/placed.odb
write_verilog $build_dir/placed.v

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
estimate_parasitics -placement
report_cells $report_dir/place_cells.txt

report_slack_by_group $report_dir/place_timing.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report_dir/place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.txt
check_setup -verbose > $report_dir/place_check_setup.txt
