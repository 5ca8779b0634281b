# ==============================================================================
# final.tcl  final database, netlist, DEF and parasitics
# ==============================================================================

source flow/lib/open.tcl
if {[info exists ::env(BLOCK_LIBERTY)]} {
    foreach template $::env(BLOCK_LIBERTY) {
        read_corner_liberty $template
    }
}
set ::clock_tree_built 1
open_stage 7_eco
flow_constraints

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
write_verilog -include_pwr_gnd $build_dir/final_power.v

extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
constraints_after_parasitics

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
report_cells $report_dir/final_cells.txt
report_slack_by_group $report_dir/final_timing.txt
foreach corner $corners {
    report_checks -path_delay min -corner $corner -group_path_count 5 -digits 1 \
        > $report_dir/final_hold_$corner.txt
}
report_worst_slack -min > $report_dir/final_hold_worst.txt
report_checks -path_delay max -group_path_count 5 -digits 1 > $report_dir/final_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical.txt
