# ==============================================================================
# route.tcl  agave_top global routing settings
# ==============================================================================

# The global router's extra iterations on the top ran at about a minute each
# without clearing the overflow (run top_route_1). The route is kept after
# ten iterations with its overflow reported, and detailed routing resolves
# what is left.
set groute_options {-congestion_iterations 10 -allow_congestion}
