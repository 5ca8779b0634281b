# ==============================================================================
# floorplan_top_faults.tcl  top floorplan with three planted faults
# ==============================================================================

read_db $::env(DATABASE)
set block [ord::get_db_block]

# SRAM turned upside down
foreach inst [$block getInsts] {
    if {[string match u_sram_delay_2* [$inst getName]] && [[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R180
        break
    }
}

# Lane 5 moved half a site off its tracks
set lane [$block findInst u_lane_5]
lassign [$lane getLocation] x y
$lane setPlacementStatus PLACED
$lane setLocation [expr {$x + 27}] $y

# Keep-out left open on M3
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M3"} {
        odb::dbObstruction_destroy $obstruction
    }
}

write_db $::env(OUTPUT)
