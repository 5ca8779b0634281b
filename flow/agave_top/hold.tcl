# ==============================================================================
# hold.tcl  agave_top hold repair in scan shift
# ==============================================================================

# In shift the top's paths from the ref_clk FIFOs into core_clk registers are
# timed for hold across two trees that differ by up to 300 ps, and the repair
# strung up to fifteen buffers on each, which broke functional setup by
# 663 ps on 212 endpoints (run top_route_3). Those paths end on functional
# data inputs, which take nothing while the chains shift. The top therefore
# keeps the hold repair of the clock tree stage, which already covers the
# scan hops inside each tree, and its shift hold misses stand as found.
set shift_hold_repair 0
