# ==============================================================================
# eco.tcl  agave_top steps of the timing ECO
# ==============================================================================
# Sourced by the common ECO script (flow/lib/eco.tcl) in every session of the
# top's ECO. A proc named eco_level_repair runs after the slew repair of each
# repair session, one named eco_level_route after detailed routing. The top
# defines neither yet.
