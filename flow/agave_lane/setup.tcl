# ==============================================================================
# setup.tcl  agave_lane block settings
# ==============================================================================

set design           agave_lane
set threads          4
set sdc_func         constraints/agave_lane_func.sdc
set sdc_shift        constraints/agave_lane_shift.sdc

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
set sources          [lsort [glob rtl/common/*.sv rtl/lane/*.sv]]

# ABC's target covers only the gates between flops: the 888 ps period less
# clock-to-output (70), setup (25), uncertainty (25), in-lane skew (80) and
# the 5 % derate.
set logic_budget_ps  630

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# The outline was sized at RTL freeze for 58 % of the synthesized cell area
# with scan flops, in whole rows and the planned lane proportions, and is held
# there since. The rounded LMS step and the 18-bit filter coefficients added
# 4 % of cell area, so the core takes 6 rows and 30 sites of the margin and
# stays at 58 %. The pins keep their places 1.08 um from the corners.
set utilization      0.58
set core_rows        305
set core_sites       1775
set core_margin      0.27
set pin_margin       1.08

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
set place_density    0.70

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------
# Flat timing reads hold inside a block a few picoseconds worse than the
# block alone, so hold is repaired with 10 ps to spare.
set setup_margin         0
# The resizer stops with an error once its buffers pass this share of the
# instances, which would end the stage before its reports.
set hold_buffer_percent  40
set hold_margin          10

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
set signal_layers        M2-M5
set clock_layers         M4-M5
set layer_adjustment     0.25
set route_threads        8
