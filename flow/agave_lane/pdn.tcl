# ==============================================================================
# pdn.tcl  agave_lane power grid
# ==============================================================================

source flow/lib/open.tcl
open_stage 2_floorplan

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Rails and straps
# ------------------------------------------------------------------------------
# M5 is the top supply layer of the lane, so its straps are the block pins
# that the top grid lands on from M6.
define_pdn_grid -name lane -voltage_domains CORE -pins M5

add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The straps keep their places on the outline, 2.166 um from the core's
# edge since the core grew into the margin.
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.166

add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_pdn
