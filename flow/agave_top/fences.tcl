# ==============================================================================
# fences.tcl  agave_top repair buffers into the register fences
# ==============================================================================

# Hold buffers between fenced registers join no group, so legalization put
# up to 137 of them into one 5 x 5 um bin in the 4 um strips beside the
# output bank, and global routing overflowed there (run top_route_5). Each
# hold buffer outside a group that drives or is driven by a member of
# exactly one group joins that group, chain by chain, while the fence stays
# under region_fill of cells. Clock buffers keep their places.
set region_fill 0.8

proc fence_area {region} {
    set area 0.0
    foreach box [$region getBoundaries] {
        set area [expr {$area + double([$box getDX]) * [$box getDY]}]
    }
    return $area
}

proc join_fences {} {
    set block [ord::get_db_block]
    set fill {}
    set member_group [dict create]
    foreach group [$block getGroups] {
        set region [$group getRegion]
        if {$region eq "NULL"} continue
        set used 0.0
        foreach inst [$group getInsts] {
            dict set member_group [$inst getName] $group
            set master [$inst getMaster]
            set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
        }
        dict set fill $group [list $used [fence_area $region]]
    }

    set joined 0
    for {set round 0} {$round < 40} {incr round} {
        set changed 0
        foreach inst [$block getInsts] {
            if {[$inst getGroup] ne "NULL"} continue
            if {![string match hold* [$inst getName]]} continue
            set master [$inst getMaster]
            set groups {}
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] ne "SIGNAL"} continue
                set net [$iterm getNet]
                if {$net eq "NULL"} continue
                foreach other [$net getITerms] {
                    set name [[$other getInst] getName]
                    if {[dict exists $member_group $name]} {
                        lappend groups [dict get $member_group $name]
                    }
                }
            }
            set groups [lsort -unique $groups]
            if {[llength $groups] != 1} continue
            set group [lindex $groups 0]
            lassign [dict get $fill $group] used area
            set size [expr {double([$master getWidth]) * [$master getHeight]}]
            if {$used + $size > $::region_fill * $area} continue
            $group addInst $inst
            dict set member_group [$inst getName] $group
            dict set fill $group [list [expr {$used + $size}] $area]
            incr joined
            incr changed
        }
        if {!$changed} break
    }
    foreach group [dict keys $fill] {
        lassign [dict get $fill $group] used area
        puts [format "fence %-18s %5.1f %% filled" [$group getName] [expr {100 * $used / $area}]]
    }
    puts "repair buffers joined to fences: $joined"
}

# Slew repair with margin
# The placement's repair leaves the wide select nets of the reference FIFOs'
# read multiplexers just under the limit (a BUFx10 driving 78 loads over
# 40 x 40 um read 309 ps against 320 at placement in signoff_6). The tree
# stage's legalization spread those loads to 428 ps, and the routed wires
# took them to 532 ps: 200 pins over the limit at the top's ECO, where
# upsizing left 142. The top skips the repair after global routing, so each
# stage from the tree on repairs slew and capacitance to a margin that covers
# the routed wires, under the stage's own constraints.
set slew_repair_margin 25
set cap_repair_margin  20

proc after_timing_repair {} {
    estimate_parasitics -placement
    repair_design -slew_margin $::slew_repair_margin -cap_margin $::cap_repair_margin
    join_fences
}
