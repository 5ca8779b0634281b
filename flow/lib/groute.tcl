# ==============================================================================
# groute.tcl  global routing and repair on routed estimates
# ==============================================================================

source flow/lib/open.tcl
if {[info exists ::env(BLOCK_LIBERTY)]} {
    foreach template $::env(BLOCK_LIBERTY) {
        read_corner_liberty $template
    }
}
set ::clock_tree_built 1
open_stage 5_hold
flow_constraints

# ------------------------------------------------------------------------------
# Global routing
# ------------------------------------------------------------------------------
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
set groute_options {-congestion_iterations 50}
set groute_repair 1
set groute_repair_options {}
set groute_free_scan_mode 0
if {[file exists flow/$::env(BLOCK)/route.tcl]} {
    source flow/$::env(BLOCK)/route.tcl
}

# The router writes this report only while overflow remains.
file delete $report_dir/groute_congestion.rpt
global_route {*}$groute_options -verbose \
    -congestion_report_file $report_dir/groute_congestion.rpt

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
estimate_parasitics -global_routing
constraints_after_parasitics
report_slack_by_group $report_dir/groute_timing_before.txt

if {$groute_repair} {
    # Each buffer of the repair is routed again incrementally, and on a route
    # that kept its overflow one such update ran the maze router for minutes
    # (run top_route_2). The stage stops rather than stall.
    if {[file exists $report_dir/groute_congestion.rpt]} {
        error "global route kept overflow, see $report_dir/groute_congestion.rpt"
    }
    global_route -start_incremental

    # scan_mode is held at 0 by case analysis, which hides its nets from
    # repair_design, so a block can free it for the repair alone.
    if {$groute_free_scan_mode} {
        unset_case_analysis [get_ports scan_mode]
    }
    repair_design {*}$groute_repair_options
    if {$groute_free_scan_mode} {
        set_case_analysis 0 [get_ports scan_mode]
    }
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent

    # Hold buffers on the shared trunk of a wide net can break setup on its
    # other loads, so a block can ask for one more setup pass after the hold
    # repair.
    if {[info exists setup_after_hold] && $setup_after_hold} {
        repair_timing -setup -setup_margin $setup_margin -repair_tns 100
    }
    if {[info procs after_timing_repair] ne ""} {
        after_timing_repair
    }
    detailed_placement
    global_route -end_incremental -congestion_report_file $report_dir/groute_congestion_final.rpt
}
check_placement -verbose
global_connect

save_stage 6_groute

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
estimate_parasitics -global_routing
constraints_after_parasitics
report_cells $report_dir/groute_cells.txt
report_slack_by_group $report_dir/groute_timing.txt
foreach corner $corners {
    report_checks -path_delay min -corner $corner -group_path_count 5 -digits 1 \
        > $report_dir/groute_hold_$corner.txt
}
report_checks -path_delay max -group_path_count 5 -digits 1 > $report_dir/groute_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/groute_electrical.txt
