# ==============================================================================
# handoff.tcl  agave_top abstract and timing view for chip integration
# ==============================================================================

source flow/lib/kit.tcl
source flow/agave_top/setup.tcl

set corner   $::env(CORNER)
set handoff  $::env(HANDOFF)
file mkdir $handoff

# ------------------------------------------------------------------------------
# Routed top at one corner
# ------------------------------------------------------------------------------
# One corner per session, because with several corners loaded every view
# takes the slow clock-to-output.
foreach vt [list $kit_vt_main $kit_vt_fast $kit_vt_named] {
    foreach lib [kit_liberty $corner $vt] {
        read_liberty $lib
    }
}
read_liberty [lane_liberty $corner]
read_liberty $sram_lib
read_db build/agave_top/final.odb
read_spef build/agave_top/final.spef

# The model is written from a copy of the functional constraints without
# set_driving_cell, whose delay would otherwise enter every arc.
set source [open $sdc_func]
set lines [split [read $source] "\n"]
close $source
set copy $handoff/agave_top_views.sdc
set stream [open $copy w]
foreach line $lines {
    if {[string match set_driving_cell* [string trim $line]]} continue
    puts $stream $line
}
close $stream

set ::clock_tree_built 1
read_sdc $copy
source $kit_dir/setRC.tcl

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------
write_timing_model -library_name agave_top_$corner -cell_name agave_top $handoff/agave_top_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $handoff/agave_top.lef
}
