# ==============================================================================
# pdn.tcl  agave_top power grid
# ==============================================================================

source flow/lib/open.tcl
read_liberty [lane_liberty SS]
read_liberty $sram_lib
open_stage 2_floorplan

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Top grid
# ------------------------------------------------------------------------------
# The supply is fed from above on the M7 straps, which are the block pins.
# M5 straps join the rails of the top's own rows to M6, and the lanes' M5
# obstructions cut them over every lane.
define_pdn_grid -name top -voltage_domains CORE -pins M7

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 1.356
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M7 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.0

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# The default via array between M6 and M7 straps puts its cuts 34 nm apart,
# under the 45 nm that the design rules ask for.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}

# ------------------------------------------------------------------------------
# Lanes
# ------------------------------------------------------------------------------
# Each lane's M5 straps are its supply pins, reached from the M6 straps.
define_pdn_grid -name lanes -macro -cells agave_lane -voltage_domains CORE -halo 0
add_pdn_connect -grid lanes -layers {M5 M6}

# ------------------------------------------------------------------------------
# SRAM pairs
# ------------------------------------------------------------------------------
# The SRAM supply pins run east to west on M4, so M5 straps over each pair
# take them up to the M6 straps.
foreach lane {0 1 2 3 4 5 6 7} {
    set pair {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "fakeram7_256x32"} continue
        if {[string match "u_sram_*_$lane\[./\]*" [$inst getName]]} { lappend pair [$inst getName] }
    }
    define_pdn_grid -name sram_pair_$lane -macro -instances $pair -voltage_domains CORE \
        -halo $macro_halo
    add_pdn_stripe -grid sram_pair_$lane -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
    add_pdn_connect -grid sram_pair_$lane -layers {M4 M5}
    add_pdn_connect -grid sram_pair_$lane -layers {M5 M6}
}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_pdn
