# ==============================================================================
# clock.tcl  agave_lane clock tree settings
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------
# The lane's three trees stay inside 350 ps of insertion with x4 and x8
# buffers below an x12 root. Clusters of 20 flops within 30 um keep the
# leaf nets short enough for the 60 ps clock slew limit.
set cts_root_buffer      BUFx12f_ASAP7_75t_L
set cts_buffers          {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set cts_cluster_size     20
set cts_cluster_diameter 30
set cts_options          {}

# Port registers stay on the leaves that the tree builder gives them. Moving
# the late ones to nearby nets closer to the mean arrival (runs lane_route_4
# and lane_route_5) raised the clock slew at TT to 94 ps, put three port
# registers 46 ps ahead of the mean and widened core_clk skew at SS from
# 25 ps (lane_route_3) to 131 ps. The timing ECO now repairs the hold of
# port registers that arrive late.
