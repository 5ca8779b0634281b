# ==============================================================================
# cts.tcl  clock trees and timing repair
# ==============================================================================

source flow/lib/open.tcl
if {[info exists ::env(BLOCK_LIBERTY)]} {
    foreach template $::env(BLOCK_LIBERTY) {
        read_corner_liberty $template
    }
}
open_stage 4_place
flow_constraints
source flow/$::env(BLOCK)/clock.tcl

# ------------------------------------------------------------------------------
# Tree settings
# ------------------------------------------------------------------------------
# The platform takes clock wires at 51 ohm/um. The trees are routed on M4
# and above, where M5 has 19, so the tree is estimated with M5's values.
set_wire_rc -clock -layer M5

if {[info procs before_clock_tree] ne ""} {
    before_clock_tree
}

set clustering {}
if {$cts_cluster_size ne ""} {
    lappend clustering -sink_clustering_size $cts_cluster_size \
        -sink_clustering_max_diameter $cts_cluster_diameter
}
clock_tree_synthesis \
    -root_buf $cts_root_buffer \
    -buf_list $cts_buffers \
    -sink_clustering_enable \
    {*}$clustering \
    -repair_clock_nets \
    {*}$cts_options

if {[info procs after_clock_tree] ne ""} {
    after_clock_tree
}

set_propagated_clock [all_clocks]
detailed_placement

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------
# The constraints are read again once the tree stands, so the port delays
# count from the mean clock arrival at the port registers.
set ::clock_tree_built 1
flow_constraints
estimate_parasitics -placement
constraints_after_parasitics
save_stage 5_cts_tree
report_slack_by_group $report_dir/cts_timing_before.txt

repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent

# Hold buffers on the shared trunk of a wide net can break setup on its other
# loads, so a block can ask for one more setup pass after the hold repair.
if {[info exists setup_after_hold] && $setup_after_hold} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100
}
if {[info procs after_timing_repair] ne ""} {
    after_timing_repair
}
detailed_placement
check_placement -verbose
global_connect

save_stage 5_cts

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
estimate_parasitics -placement
report_cells $report_dir/cts_cells.txt
report_slack_by_group $report_dir/cts_timing.txt
foreach corner $corners {
    report_checks -path_delay min -corner $corner -group_path_count 5 -format full_clock_expanded \
        -digits 1 > $report_dir/cts_hold_$corner.txt
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 \
    > $report_dir/cts_paths.txt
report_clock_skew > $report_dir/cts_skew.txt
report_worst_slack -min > $report_dir/cts_hold_worst.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/cts_electrical.txt
