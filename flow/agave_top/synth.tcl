# ==============================================================================
# synth.tcl  agave_top synthesis around the hardened lanes
# ==============================================================================

yosys -import
source flow/lib/kit.tcl
source flow/agave_top/setup.tcl

# ------------------------------------------------------------------------------
# Black boxes
# ------------------------------------------------------------------------------
# The lane and the SRAM are loaded from their Liberty views before the RTL, so
# the elaboration binds every agave_lane and fakeram7_256x32 instance to a
# black box and the lane RTL stays out of the top netlist.
read_liberty -lib [lane_liberty SS]
read_liberty -lib $sram_lib

source flow/lib/synth.tcl
