# ==============================================================================
# hold_shift.tcl  hold repair in scan shift
# ==============================================================================

# The kit's clock gate passes no rising edge with SE held at 1, which would
# leave every flop behind a clock gate unclocked here and its scan input
# without hold repair. The stage reads the ECO's copy of the Liberty, whose
# clock gate passes both edges.
set ::env(KIT_LIBS) build/kit/lib_eco
source flow/lib/open.tcl
if {[info exists ::env(BLOCK_LIBERTY)]} {
    foreach template $::env(BLOCK_LIBERTY) {
        read_corner_liberty $template
    }
}
set ::clock_tree_built 1
read_db $build_dir/5_cts.odb

# ------------------------------------------------------------------------------
# Shift constraints
# ------------------------------------------------------------------------------
# In shift one scan_clk runs through every functional tree, so paths that
# cross between two functional clocks, and cut for hold there, are timed
# for hold here across trees of different delay. The session holds the shift
# constraints alone, because OpenSTA keeps one mode at a time.
read_sdc $sdc_shift
source $kit_dir/setRC.tcl
foreach pattern $kit_dont_use {
    set_dont_use [get_lib_cells $pattern]
}
set_dont_use [get_lib_cells *_ASAP7_75t_R]

# The tree stage estimates clock wires on M5, and so does this one where the
# constraints follow the parasitics, so that both see the same clock skew.
if {[info exists constraints_follow_parasitics] && $constraints_follow_parasitics} {
    set_wire_rc -clock -layer M5
}
estimate_parasitics -placement
constraints_after_parasitics shift
report_worst_slack -min > $report_dir/hold_shift_before.txt

set shift_hold_repair 1
if {[file exists flow/$::env(BLOCK)/hold.tcl]} {
    source flow/$::env(BLOCK)/hold.tcl
}
if {$shift_hold_repair} {
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
}
if {[info procs after_timing_repair] ne ""} {
    after_timing_repair
}
detailed_placement
check_placement -verbose
global_connect

save_stage 5_hold

estimate_parasitics -placement
constraints_after_parasitics shift
report_worst_slack -min > $report_dir/hold_shift.txt
report_worst_slack -max >> $report_dir/hold_shift.txt
