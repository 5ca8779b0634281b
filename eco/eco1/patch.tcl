# ==============================================================================
# patch.tcl  functional patch of the routed lane
# ==============================================================================

source flow/lib/open.tcl
set ::clock_tree_built 1

read_db $::env(RELEASE_DATABASE)
set block [ord::get_db_block]
set prefix eco1_

# Setup margin of the new cone at placement. Routed and extracted, the cone
# as synthesized read 37 ps worse than its placement estimate.
set patch_setup_margin 50

# ------------------------------------------------------------------------------
# Lookups
# ------------------------------------------------------------------------------
# The database keeps brackets inside hierarchical names escaped, as the
# netlist does not.
proc find_object {kind name} {
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set object [$::block find$kind $candidate]
        if {$object ne "NULL"} {
            return $object
        }
    }
    error "the database has no [string tolower $kind] $name"
}

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_terms {net} {
    set terms {}
    foreach iterm [$net getITerms] {
        lappend terms [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend terms [$bterm getName]
    }
    return [lsort $terms]
}

proc sequential {inst} {
    set master [$inst getMaster]
    return [expr {[$master getType] ne "CORE" || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]}]
}

proc loaded {net} {
    if {[llength [$net getBTerms]]} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 1
        }
    }
    return 0
}

# ------------------------------------------------------------------------------
# Release state
# ------------------------------------------------------------------------------
foreach inst [$block getInsts] {
    set origin_before([$inst getName]) [$inst getOrigin]
}
foreach net [$block getNets] {
    set terms_before([$net getName]) [net_terms $net]
}
remove_fillers

# ------------------------------------------------------------------------------
# New cells
# ------------------------------------------------------------------------------
set db [ord::get_db]
set added {}
set ties {}
proc plan_net {reference} {
    lassign [split $reference :] kind name
    switch $kind {
        old {
            return [find_object Net $name]
        }
        new {
            set net [$::block findNet $name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $::block $name]
            }
            return $net
        }
        const {
            if {![dict exists $::ties $name]} {
                set cell [expr {$name ? $::kit_tie_high : $::kit_tie_low}]
                lassign $cell master pin
                set inst [odb::dbInst_create $::block [$::db findMaster $master] ${::prefix}tie_$name]
                lappend ::added $inst
                set net [odb::dbNet_create $::block ${::prefix}tie_${name}_net]
                [$inst findITerm $pin] connect $net
                dict set ::ties $name $net
            }
            return [dict get $::ties $name]
        }
    }
    error "unknown net reference $reference"
}

set plan [open $::env(PATCH_PLAN)]
set endpoints {}
while {[gets $plan line] >= 0} {
    switch [lindex $line 0] {
        cell {
            lassign $line - name master output net
            set inst [odb::dbInst_create $block [$db findMaster $master] $name]
            if {$inst eq "NULL"} {
                error "cannot create $name of $master"
            }
            lappend added $inst
            [$inst findITerm $output] connect [plan_net new:$net]
            foreach {pin reference} [lrange $line 5 end] {
                [$inst findITerm $pin] connect [plan_net $reference]
            }
        }
        endpoint {
            lappend endpoints [lrange $line 1 2]
        }
        default {
            error "unread plan line: $line"
        }
    }
}
close $plan
if {![llength $endpoints]} {
    error "the plan has no endpoint"
}

# ------------------------------------------------------------------------------
# Endpoints and dead gates
# ------------------------------------------------------------------------------
set released {}
foreach endpoint $endpoints {
    lassign $endpoint pin reference
    lassign [split $pin /] inst_name term_name
    set iterm [[find_object Inst $inst_name] findITerm $term_name]
    lappend released [$iterm getNet]
    $iterm disconnect
    $iterm connect [plan_net $reference]
}

# The old cone is swept from the released nets back to the registers and
# ports, one gate at a time as its outputs lose their last load.
set removed {}
set removed_places {}
set emptied {}
set removed_nets {}
set nets $released
while {[llength $nets]} {
    set next {}
    foreach net $nets {
        if {[loaded $net]} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isOutputSignal] || [sequential $inst]} continue
            set dead 1
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [loaded [$out getNet]]} {
                    set dead 0
                }
            }
            if {!$dead} continue
            foreach in [$inst getITerms] {
                if {[$in isInputSignal] && [$in getNet] ne "NULL"} {
                    lappend next [$in getNet]
                }
            }
            lappend removed [list [$inst getName] [[$inst getMaster] getName]]
            lappend removed_places [inst_center $inst]
            odb::dbInst_destroy $inst
        }
        lappend emptied $net
    }
    set nets [lsort -unique $next]
}
foreach net [lsort -unique $emptied] {
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        lappend removed_nets [$net getName]
        odb::dbNet_destroy $net
    }
}

# ------------------------------------------------------------------------------
# Placement of the new cells
# ------------------------------------------------------------------------------
# The new cone goes where the old one stood, whose cells and nets the sweep
# freed. Spread over the means of the pins that its cells connect to, the
# first patch reached across 70 x 35 um of the lane, and its 317 nets made
# detailed routing move 695 nets in all. Each new cell starts at the old
# cone's centre and moves, over a few rounds, to the mean of the pins that it
# connects to, held inside the old cone's box with a margin. Every release
# cell is locked while the detailed placer legalizes the new ones into free
# sites.
set new_names {}
foreach inst $added {
    dict set new_names [$inst getName] 1
}
if {![llength $removed_places]} {
    error "the sweep removed no cell, so the patch has no place of its own"
}
set cone_margin [expr {int(3.0 * [$block getDbUnitsPerMicron])}]
set cone_x {}
set cone_y {}
foreach place $removed_places {
    lappend cone_x [lindex $place 0]
    lappend cone_y [lindex $place 1]
}
set box_x0 [expr {[tcl::mathfunc::min {*}$cone_x] - $cone_margin}]
set box_x1 [expr {[tcl::mathfunc::max {*}$cone_x] + $cone_margin}]
set box_y0 [expr {[tcl::mathfunc::min {*}$cone_y] - $cone_margin}]
set box_y1 [expr {[tcl::mathfunc::max {*}$cone_y] + $cone_margin}]
foreach inst $added {
    set position([$inst getName]) [list [expr {($box_x0 + $box_x1) / 2}] [expr {($box_y0 + $box_y1) / 2}]]
}
for {set round 0} {$round < 20} {incr round} {
    foreach inst $added {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                set name [$neighbour getName]
                if {$neighbour eq $inst} continue
                if {[dict exists $new_names $name]} {
                    lassign $position($name) x y
                } else {
                    lassign [inst_center $neighbour] x y
                }
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
        if {$count} {
            set x [expr {min(max(int($sum_x / $count), $box_x0), $box_x1)}]
            set y [expr {min(max(int($sum_y / $count), $box_y0), $box_y1)}]
            set position([$inst getName]) [list $x $y]
        }
    }
}
foreach inst $added {
    lassign $position([$inst getName]) x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $new_names $name]} continue
    set status($name) [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}
detailed_placement

# ------------------------------------------------------------------------------
# Timing of the new cone
# ------------------------------------------------------------------------------
# Synthesis leaves the cone in its mapped sizes, which missed setup at
# u_engine.detect_over by 73 ps once routed. The new cells are sized and
# their nets buffered against the placement estimate before routing, with
# every release cell held, and the cone is legalized again.
flow_constraints
estimate_parasitics -placement
set_dont_touch [get_cells *]
foreach inst $added {
    unset_dont_touch [get_cells [$inst getName]]
}
set patched_pins {}
foreach endpoint $endpoints {
    lappend patched_pins [get_pins [lindex $endpoint 0]]
}
report_checks -path_delay max -to $patched_pins -digits 1 > $report_dir/patch_setup_before.txt

# The release's endpoints, whose cells are held, are set aside, so that the
# repair works on the patched endpoints alone.
set others {}
foreach pin [all_registers -data_pins] {
    if {$pin ni $patched_pins} {
        lappend others $pin
    }
}
set_false_path -to $others
set_false_path -to [all_outputs]
repair_design
repair_timing -setup -setup_margin $patch_setup_margin -skip_gate_cloning
report_checks -path_delay max -to $patched_pins -digits 1 > $report_dir/patch_setup_after.txt
unset_dont_touch [get_cells *]
set added {}
foreach inst [$block getInsts] {
    if {![info exists origin_before([$inst getName])]} {
        lappend added $inst
    }
}
detailed_placement

foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists status($name)]} {
        $inst setPlacementStatus $status($name)
    }
}
check_placement -verbose
global_connect

# ------------------------------------------------------------------------------
# Nets to route again
# ------------------------------------------------------------------------------
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists origin_before($name)] || $origin_before($name) ne [$inst getOrigin]} {
        dict set moved $name 1
    }
}
set rerouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set dirty [expr {![info exists terms_before($name)] || $terms_before($name) ne [net_terms $net]}]
    foreach iterm [$net getITerms] {
        if {[dict exists $moved [[$iterm getInst] getName]]} {
            set dirty 1
        }
    }
    if {!$dirty} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted $name
}
set moved_release {}
foreach name [dict keys $moved] {
    if {[info exists origin_before($name)]} {
        lappend moved_release $name
    }
}

# For the held routing (ECO1_ROUTING = held), the access points of every
# pin, written while every net is a plain one: its routing sessions hold the
# routed nets as special nets, and the router stops when it writes access
# points for pins on special nets.
if {[info exists ::env(PATCH_PIN_ACCESS)]} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
    pin_access
}

save_stage 7_patch

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
# The routing session of the timing ECO reads the count of changed cells.
set stream [open $report_dir/eco_repair_patch.txt w]
puts $stream "endpoints [llength $endpoints]"
foreach endpoint $endpoints {
    puts $stream "  [lindex $endpoint 0]"
}
puts $stream "changed cells [llength $added]"
foreach inst $added {
    puts $stream [format "  added    %-40s %s" [$inst getName] [[$inst getMaster] getName]]
}
puts $stream "removed cells [llength $removed]"
foreach entry $removed {
    puts $stream [format "  removed  %-40s %s" {*}$entry]
}
puts $stream "moved release cells [llength $moved_release]"
foreach name $moved_release {
    puts $stream "  $name"
}
puts $stream "rerouted nets [llength $rerouted]"
foreach name $rerouted {
    puts $stream "  $name"
}
close $stream
puts "patch: [llength $added] cells added, [llength $removed] removed,\
    [llength $moved_release] release cells moved, [llength $rerouted] nets to route"
