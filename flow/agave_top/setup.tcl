# ==============================================================================
# setup.tcl  agave_top block settings
# ==============================================================================

set design           agave_top
set threads          4
set sdc_func         constraints/agave_top_func.sdc
set sdc_shift        constraints/agave_top_shift.sdc

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
set sources          [lsort [glob rtl/common/*.sv rtl/top/*.sv]]

# The top keeps the lane's budget for the gates between two flops.
set logic_budget_ps  630

# ------------------------------------------------------------------------------
# Hardened lane views
# ------------------------------------------------------------------------------
# TOP_LANE_VIEWS can point at another set of views, such as the routed lane's.
set lane_views       [expr {[info exists ::env(TOP_LANE_VIEWS)] ? $::env(TOP_LANE_VIEWS) : "build/agave_top/lane_views"}]
set lane_lef         $lane_views/agave_lane.lef

proc lane_liberty {corner} {
    return $::lane_views/agave_lane_$corner.lib
}

# ------------------------------------------------------------------------------
# SRAM views
# ------------------------------------------------------------------------------
# The kit's SRAM has a typical Liberty view only, which every corner reads.
set sram_lef         $kit_dir/lef/fakeram7_256x32.lef
set sram_lib         $kit_dir/lib/NLDM/fakeram7_256x32.lib

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
set die_margin       5.0
set lane_channel     10.0
set centre_column    48.0
set keepout_size     {40.0 25.0}
set sram_channel     10.0
set sram_offset      3.0
set macro_halo       1.08

# Eight rows of inset put every row and every SRAM on the M4 track grid.
set core_margin      2.16

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
set place_density    0.60
set routing_layers   {M2 M7}

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------
set setup_margin     0
set hold_buffer_percent 40
set setup_after_hold    1
set hold_margin      10

# The constraints are read again once each stage's parasitics stand (see
# constraints_after_parasitics in the common stage start).
set constraints_follow_parasitics 1

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
# Top signals cross the lanes on M6 and M7, above the lanes' own layers.
set signal_layers    M2-M7
set clock_layers     M4-M7
set layer_adjustment 0.25
set route_threads    8
