# ==============================================================================
# hold.tcl  agave_top hold repair in scan shift
# ==============================================================================

# The shift constraints cut the D pins of scan flops, which take nothing
# while the chains shift, so the repair sees only the scan hops and ports.
# Before that cut it strung up to fifteen buffers on each functional path
# between the ref_clk and core_clk trees and broke functional setup by
# 663 ps on 212 endpoints (run top_route_3).
set shift_hold_repair 1

# Hold buffers join the fences of the registers that they serve.
source flow/agave_top/fences.tcl
