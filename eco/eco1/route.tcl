# ==============================================================================
# route.tcl  ECO 1: incremental route of the patched lane, every other net held
# ==============================================================================
# The release's routing session (the timing ECO's route step) lets detailed
# routing rip up any net in a region with a violation, so routing the 335
# patched nets moved as many routed neighbours (nets_rerouted 677 against the
# ECO's bound of 640). Here a net that is not to be routed is held: its
# wires, vias and patches are copied to special wiring of the same net, its
# own wire is detached, and the net is marked special, so that the router
# sees the copy as fixed shapes. Afterwards the special wiring is removed and
# the net's own wire is attached again.
#
# ROUTE_PASS 1 reads the patch, holds every routed net, and routes the nets
# without wires for a few rounds. It writes 7_route_held.odb and the list of
# the nets that the second pass routes: the patched nets, and the held nets
# that a remaining violation names or whose wiring touches its box.
# ROUTE_PASS 2 holds every other net, routes the listed ones to the end and
# writes 7_route_free.odb.
# The router does not hold a routed net to the corner-to-corner spacing of
# M2 and M3 against special wiring: after the second pass alone, sign-off's
# routing check found 35 such pairs (M2 5, M3 30), each with one net that
# the second pass routed, and its DRC 16. Left to repair the lane with no
# net held, the router moved 284 and 319 routed nets in two runs. So the
# violations are found with every net plain, by the router's rule checker
# (drt::check_drc), and only their nets are freed. A round of the router
# does not serve as the check: it reports what it leaves after rerouting
# the violations' regions, and in eco1_lane_7 it named none of the 54
# corner-spacing pairs that sign-off's routing check then found on the
# database that its repair had left clean to the router. The checker also reports 414 violations in release 1.2's own
# routed lane, which sign-off passed, so a violation counts only if that
# lane does not have it, box for box, and if it is corner spacing (see the
# check below):
# ROUTE_PASS 0 runs the checker on the release's routed lane
# (RELEASE_DATABASE) and writes eco_drc_release.rpt.
# ROUTE_PASS 3 (a check) holds nothing, runs the checker on
# 7_route_free.odb and writes the nets that its counted violations name,
# for the round ROUTE_ROUND, to eco_route_check.txt (empty when none is
# left). It does not save the database.
# Both clear every net's non-default rule first, as sign-off's routing
# check holds such nets to the technology's spacing (the clock tree's
# double spacing is the router's aim, which the release itself misses).
# ROUTE_PASS 4 (a repair) holds every net but those and routes them, as the
# first two passes route the patched nets, in two sessions: ROUTE_PART 1
# routes them for a few rounds and lists them, with the held nets that a
# remaining violation names (the list is empty when none is left);
# ROUTE_PART 2 routes that list to the end. Each
# writes 7_route_free.odb again. A repair that routed only the check's nets
# stalled at four shorts against held wiring (eco1_lane_6).
# ROUTE_PASS 5 holds nothing and lets the router check and repair the whole
# lane with every net a plain one, unless the last check freed no net,
# fills and writes 7_eco.odb.
#
# The release's route step stays byte-identical to release 1.2, so its rules
# for nets without a guide and for DRT-1231 are repeated here.

source flow/lib/open.tcl
set ::clock_tree_built 1

# Rounds of the first pass, and the reach of a remaining violation's box
# within which a held net is released.
set first_pass_rounds 20
set marker_margin_um  0.1
# Rounds of a repair's first session: the repair of eco1_lane_6, which
# routed only the check's nets, reached its last count (4) in round 8 and
# kept it for 19 more.
set repair_rounds 10

set pass $::env(ROUTE_PASS)
set free_list $report_dir/eco_route_free.txt
set check_list $report_dir/eco_route_check.txt
set round 0
if {$pass in {3 4}} {
    set round $::env(ROUTE_ROUND)
}
set part 1
if {$pass == 4 && [info exists ::env(ROUTE_PART)]} {
    set part $::env(ROUTE_PART)
}
if {$part ni {1 2}} {
    error "ROUTE_PART is 1 or 2, not $part"
}
set repair_list $report_dir/eco_route_repair_$round.list
set repair_name [expr {$part == 1 ? "eco_route_repair_$round" : "eco_route_repair_${round}_2"}]
switch $pass {
    0 { read_db $::env(RELEASE_DATABASE) }
    1 { read_db $build_dir/$::env(ECO_FROM).odb }
    2 { read_db $build_dir/7_route_held.odb }
    3 - 4 - 5 { read_db $build_dir/7_route_free.odb }
    default { error "ROUTE_PASS is 0 to 5, not $pass" }
}
# Fill goes in after the last pass. A database that has it already is
# routed without it.
if {$pass == 5} {
    remove_fillers
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set changes 0
foreach file [glob $report_dir/eco_repair_*.txt] {
    set input [open $file]
    regexp {changed cells (\d+)} [read $input] -> count
    close $input
    incr changes $count
}

# ------------------------------------------------------------------------------
# Retry after DRT-1231
# ------------------------------------------------------------------------------
# The router names the pin as "[ERROR DRT-1231] Pin <instance>/<pin> does
# not have access point". The nets on those pins lose their wires, so they
# are routed with the patched nets and not held.
if {$pass == 1 && [info exists ::env(ECO_RETRY_LOG)]} {
    set input [open $::env(ECO_RETRY_LOG)]
    set log [read $input]
    close $input
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+)/(\S+) does not have access point} $log]
    if {![llength $pins]} {
        error "no DRT-1231 in $::env(ECO_RETRY_LOG), so a second attempt would fail the same way"
    }
    foreach {match owner term} $pins {
        if {$owner eq "PIN"} {
            set net [[$block findBTerm $term] getNet]
        } else {
            set inst [$block findInst $owner]
            if {$inst eq "NULL"} {
                error "DRT-1231 names $owner, which the database does not hold"
            }
            set net [[$inst findITerm $term] getNet]
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        puts "DRT-1231 on $owner/$term: wires of [$net getName] removed"
    }
}

# ------------------------------------------------------------------------------
# Held nets
# ------------------------------------------------------------------------------
# A routed signal net is held. Its entry count and shapes are kept, to show
# after routing that its wire came back as it was.
proc wire_signature {wire} {
    set text "[$wire count] [$wire length]"
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    while {[$paths getNextPath $path]} {
        set path_shape [odb::dbWirePathShape]
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            append text " [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
        }
    }
    return $text
}

# In the second pass the nets of the first pass's list are free, in a
# repair's first session those of the check before it and in its second
# those of its first.
array set free {}
if {$pass in {2 4}} {
    if {$pass == 2} {
        set input [open $free_list]
    } elseif {$part == 1} {
        set input [open $check_list]
    } else {
        set input [open $repair_list]
    }
    foreach name [split [string trim [read $input]] "\n"] {
        set free($name) 1
    }
    close $input
}
# In a check and in the last pass no net is held, and every routed net's
# wire is kept to count those that the router moves.
set held {}
set routed {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[$net getWire] eq "NULL"} continue
    set signature([$net getName]) [wire_signature [$net getWire]]
    lappend routed $net
    if {$pass in {0 3 5} || [info exists free([$net getName])]} continue
    lappend held $net
}

# Wires and vias, path by path. A via's shape is its bounding box, from which
# its origin follows.
proc copy_wire {net} {
    set swire [odb::dbSWire_create $net ROUTED]
    set paths [odb::dbWirePathItr]
    $paths begin [$net getWire]
    set path [odb::dbWirePath]
    set count 0
    while {[$paths getNextPath $path]} {
        set path_shape [odb::dbWirePathShape]
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set box [$via getBBox]
                odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] \
                    [expr {[$shape yMin] - [$box yMin]}] NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                    [$shape xMax] [$shape yMax] NONE
            }
            incr count
        }
    }
    return $count
}

# The router's patches (RECT entries of a wire) are not given by the path
# iterator, nor by the database's Tcl interface, so they are read from a DEF
# of the same database: "NEW <layer> [TAPER] ( x y ) RECT ( dx1 dy1 dx2 dy2 )".
proc copy_patches {def_file} {
    set stream [open $def_file]
    set in_nets 0
    set swire NULL
    set count 0
    while {[gets $stream line] >= 0} {
        if {!$in_nets} {
            if {[regexp {^NETS } $line]} {
                set in_nets 1
            }
            continue
        }
        if {[regexp {^END NETS} $line]} break
        if {[regexp {^\s*- (\S+)} $line -> name]} {
            set swire NULL
            if {[info exists ::held_swire($name)]} {
                set swire $::held_swire($name)
            }
            continue
        }
        if {[string first RECT $line] < 0} continue
        if {![regexp {(?:NEW|ROUTED) (\S+)(?: TAPER)? \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} \
                  $line -> layer x y dx1 dy1 dx2 dy2]} {
            error "unread patch line in $def_file: $line"
        }
        # A free net keeps its own patches.
        if {$swire eq "NULL"} continue
        odb::dbSBox_create $swire [$::tech findLayer $layer] [expr {$x + $dx1}] [expr {$y + $dy1}] \
            [expr {$x + $dx2}] [expr {$y + $dy2}] NONE
        incr count
    }
    close $stream
    return $count
}

# The router reads every net's global-route guides and stops on those of a
# special net (DRT-0218), so a held net's guides are kept aside and put back
# afterwards. It also stops with signal 11 when it writes the access points
# of pins on special nets (drt::io::Writer::updateDbAccessPoints), so the
# patch step writes every pin's access points while all nets are plain ones,
# and detailed routing reads them from the database (-no_pin_access).
set shapes 0
set guides 0
foreach net $held {
    set kept {}
    foreach guide [$net getGuides] {
        lappend kept [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
                          [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
    }
    set held_guides([$net getName]) $kept
    incr guides [llength $kept]
    $net clearGuides
    incr shapes [copy_wire $net]
    set held_swire([$net getName]) [lindex [$net getSWires] 0]
}
set patches 0
if {[llength $held]} {
    write_def $report_dir/eco_held.def
    set patches [copy_patches $report_dir/eco_held.def]
    file delete $report_dir/eco_held.def
}
# The router destroys the wires of special nets, so each held net's wire is
# detached from it, with its content, while the router runs.
foreach net $held {
    set held_wire([$net getName]) [$net getWire]
    [$net getWire] detach
    $net setSpecial
}
puts "held nets [llength $held]: $shapes wire and via shapes, $patches patches, $guides guides kept aside"

# ------------------------------------------------------------------------------
# Global routing of the nets without wires
# ------------------------------------------------------------------------------
# In the first pass only; the second pass's free nets keep the guides that
# they have.
set_routing_layers -signal $signal_layers -clock $clock_layers
set unrouted {}
if {$pass == 1} {
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -start_incremental
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    grt::add_net_to_route $net
    lappend unrouted $net
}
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt

# Guides of local nets, as the release's route step gives them: a net whose
# pins lie in one routing cell gets no guide from the incremental global
# route, and takes M1 and M2 over the cells around its pins.
set cell_size [lindex [[$block getGCellGrid] getGridX] 1]
foreach net $unrouted {
    if {[llength [$net getGuides]] || [llength [$net getBTerms]]} continue
    set box {}
    foreach iterm [$net getITerms] {
        set pin [$iterm getBBox]
        if {![llength $box]} {
            set box [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]
        }
        lassign $box x0 y0 x1 y1
        set box [list [expr {min($x0, [$pin xMin])}] [expr {min($y0, [$pin yMin])}] \
                     [expr {max($x1, [$pin xMax])}] [expr {max($y1, [$pin yMax])}]]
    }
    lassign $box x0 y0 x1 y1
    set area [odb::Rect]
    $area init [expr {$x0 / $cell_size * $cell_size}] [expr {$y0 / $cell_size * $cell_size}] \
        [expr {($x1 + $cell_size - 1) / $cell_size * $cell_size}] \
        [expr {($y1 + $cell_size - 1) / $cell_size * $cell_size}]
    foreach layer {M1 M2} {
        set guide [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer M2] $area 0]
        $guide setIsConnectedToTerm 1
    }
    puts "local net [$net getName]: guides on M1 and M2"
}
}

# ------------------------------------------------------------------------------
# Detailed routing of the patched nets
# ------------------------------------------------------------------------------
# A held net goes back to its own wires and guides.
proc release_net {net} {
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    $::held_wire([$net getName]) attach $net
    foreach kept $::held_guides([$net getName]) {
        lassign $kept layer via box congested term jumper
        set guide [odb::dbGuide_create $net $layer $via $box $congested]
        $guide setIsConnectedToTerm $term
        $guide setIsJumper $jumper
    }
}

# The router's markers: each violation names its type, its sources
# ("net:NAME", among others) and its box in microns on a layer.
proc read_markers {file} {
    set stream [open $file]
    set markers {}
    set type ""
    set sources {}
    while {[gets $stream line] >= 0} {
        if {[regexp {^violation type: (.*)$} $line -> type]} {
            set sources {}
        } elseif {[regexp {^\s*srcs: (.*)$} $line -> list]} {
            set sources [regexp -all -inline {net:\S+} $list]
        } elseif {[regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)} \
                       $line -> x0 y0 x1 y1 layer]} {
            lappend markers [list $type $sources $x0 $y0 $x1 $y1 $layer]
        } elseif {[string trim $line] ne ""} {
            error "unread line in $file: $line"
        }
    }
    close $stream
    return $markers
}

# The held nets that a marker names, or, with by_box, whose wiring comes
# within the margin of its box. A net with a non-default rule (the clock
# tree's trunks) is freed only when a marker names it: in eco1_lane_7 the
# repair's second session freed clknet_0_ring_clk by its box alone and
# stalled at 14 to 20 violations, spacing on M4 and M5 among them, where
# the trunk's double spacing meets held wiring.
proc held_at_markers {held markers by_box} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set marker_margin [expr {round($::marker_margin_um * $dbu)}]
    set released {}
    foreach net $held {
        set name [$net getName]
        set touch 0
        foreach marker $markers {
            lassign $marker type sources x0 y0 x1 y1 layer
            if {"net:$name" in $sources} {
                set touch 1
                break
            }
            if {!$by_box || [$net getNonDefaultRule] ne "NULL"} continue
            set bx0 [expr {round($x0 * $dbu) - $marker_margin}]
            set by0 [expr {round($y0 * $dbu) - $marker_margin}]
            set bx1 [expr {round($x1 * $dbu) + $marker_margin}]
            set by1 [expr {round($y1 * $dbu) + $marker_margin}]
            foreach box [$::held_swire($name) getWires] {
                if {[$box xMax] < $bx0 || [$box xMin] > $bx1 || [$box yMax] < $by0 || [$box yMin] > $by1} continue
                set touch 1
                break
            }
            if {$touch} break
        }
        if {$touch} {
            lappend released $name
        }
    }
    return $released
}

set_thread_count $threads
if {$pass == 1} {
    # Every routed net held. A violation that remains lies where a patched net
    # cannot get by a held one, so the held nets that a remaining marker names,
    # or whose wiring touches its box, are freed for the second pass. The
    # first pass stops early: the router's count no longer fell after about
    # twenty rounds in the first trial (18 to 40 violations).
    detailed_route \
        -no_pin_access \
        -output_drc $report_dir/eco_drc_held.rpt \
        -droute_end_iter $first_pass_rounds \
        -verbose 1
    set markers [read_markers $report_dir/eco_drc_held.rpt]
    set released [held_at_markers $held $markers 1]
    set stream [open $free_list w]
    if {[llength $markers]} {
        foreach net $unrouted {
            puts $stream [$net getName]
        }
        foreach name $released {
            puts $stream $name
        }
    }
    close $stream
} elseif {$pass == 4 && $part == 1} {
    # The repair's first session, which lists its nets and the held nets at
    # its remaining violations for the second.
    set drc_file $report_dir/eco_drc_repair_$round.rpt
    detailed_route \
        -no_pin_access \
        -output_drc $drc_file \
        -droute_end_iter $repair_rounds \
        -verbose 1
    set markers [read_markers $drc_file]
    # Only the held nets that a violation names are freed: in eco1_lane_8
    # the box rule freed 59 held nets for 8 violations, and the second
    # session of those 92 nets read 44 violations after its first round
    # and 7 after its tenth (46 minutes), and kept 7; freeing the 5 named
    # ones (38 nets) took it from 4 to 0 in six rounds (eco1_lane_9).
    set released [held_at_markers $held $markers 0]
    set stream [open $repair_list w]
    if {[llength $markers]} {
        foreach name [lsort [concat [array names free] $released]] {
            puts $stream $name
        }
    }
    close $stream
} elseif {$pass in {2 4}} {
    set drc_file [expr {$pass == 2 ? "$report_dir/eco_drc_free.rpt" : "$report_dir/eco_drc_repair_${round}_2.rpt"}]
    if {[array size free]} {
        detailed_route \
            -no_pin_access \
            -output_drc $drc_file \
            -droute_end_iter 64 \
            -verbose 1
    } else {
        file copy -force $report_dir/eco_drc_held.rpt $drc_file
    }
} elseif {$pass in {0 3}} {
    # The rule checker, with every net plain and no non-default rule
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} {
            $net setNonDefaultRule NULL
        }
    }
    set drc_file [expr {$pass == 0 ? "$report_dir/eco_drc_release.rpt" : "$report_dir/eco_drc_check_$round.rpt"}]
    drt::check_drc -output_file $drc_file
    set markers [read_markers $drc_file]
    if {$pass == 0} {
        puts "release lane: [llength $markers] violations"
        exit
    }
    array set release {}
    foreach marker [read_markers $report_dir/eco_drc_release.rpt] {
        set release($marker) 1
    }
    array set is_routed {}
    foreach net $routed {
        set is_routed([$net getName]) 1
    }
    array set named {}
    array set types {}
    # Of the violations that the release's lane does not have, only corner
    # spacing counts, the rule that the router does not hold against held
    # wiring. In eco1_lane_9 nine of other kinds (Lef58EolKeepOut 5,
    # Min Width 2, Lef58SpacingEndOfLine 1, Metal Spacing 1) stood in the
    # same boxes after two repairs had routed their nets to no violation
    # that the router saw, and sign-off's routing check did not fail on
    # them; they are reported, not counted.
    set new 0
    set counted 0
    foreach marker $markers {
        lassign $marker type sources x0 y0 x1 y1 layer
        if {[info exists release($marker)]} continue
        incr new
        incr types($type)
        if {$type ne "Corner Spacing"} continue
        incr counted
        foreach source $sources {
            set name [string range $source 4 end]
            if {[info exists is_routed($name)]} {
                set named($name) 1
            }
        }
    }
    foreach file [list $check_list $report_dir/eco_route_check_$round.list] {
        set stream [open $file w]
        foreach name [lsort [array names named]] {
            puts $stream $name
        }
        close $stream
    }
    set kinds {}
    foreach type [lsort [array names types]] {
        lappend kinds "$type $types($type)"
    }
    if {![llength $kinds]} {
        set kinds none
    }
    set stream [open $report_dir/eco_route_check_$round.txt w]
    puts $stream "Check $round: [llength $markers] violations, $new not in release 1.2's lane ([join $kinds {, }]), $counted counted; nets freed: [array size named]."
    close $stream
    exit
} else {
    # The last pass repairs with every net plain, unless the last session
    # before it was a check that found no violation on a net that the ECO
    # routed.
    set last 0
    while {[file exists $report_dir/eco_route_check_[expr {$last + 1}].txt]} {
        incr last
    }
    set clean 0
    if {$last && ![file exists $report_dir/eco_route_repair_$last.txt]} {
        set input [open $report_dir/eco_route_check_$last.txt]
        set clean [regexp {nets freed: 0\.} [read $input]]
        close $input
    }
    if {$clean} {
        puts "check $last found no violation on a net that the ECO routed: no routing"
        file copy -force $report_dir/eco_drc_check_$last.rpt $report_dir/eco_drc.rpt
    } else {
        detailed_route \
            -no_pin_access \
            -output_drc $report_dir/eco_drc.rpt \
            -droute_end_iter 64 \
            -verbose 1
    }
}

# ------------------------------------------------------------------------------
# Held nets back
# ------------------------------------------------------------------------------
set changed_held 0
foreach net $held {
    if {[$net isSpecial]} {
        release_net $net
    }
    set wire [$net getWire]
    if {$wire eq "NULL" || [wire_signature $wire] ne $signature([$net getName])} {
        incr changed_held
        puts "held net [$net getName] changed"
    }
}

set stream [open $report_dir/[expr {$pass == 4 ? "$repair_name.txt" : "eco_route_pass$pass.txt"}] w]
puts $stream "[llength $held] nets held ($shapes wire and via shapes, $patches patches), $guides guides kept aside."
if {$pass == 1} {
    puts $stream "[llength $unrouted] nets routed, $first_pass_rounds rounds: [llength $markers] violations left."
    puts $stream "Held nets freed for the second pass: [llength $released]."
} elseif {$pass in {2 4}} {
    set moved 0
    foreach net $routed {
        if {![info exists free([$net getName])]} continue
        set wire [$net getWire]
        if {$wire eq "NULL" || [wire_signature $wire] ne $signature([$net getName])} {
            incr moved
        }
    }
    if {$pass == 4 && $part == 1} {
        puts $stream "Nets routed: [array size free], $repair_rounds rounds, of which $moved with wires before changed."
    } else {
        puts $stream "Nets routed: [array size free], of which $moved with wires before changed."
    }
    puts $stream "Violations left: [llength [read_markers $drc_file]]."
    if {$pass == 4 && $part == 1} {
        puts $stream "Held nets freed for the second session: [llength $released]."
    }
} else {
    set moved 0
    foreach net $routed {
        set wire [$net getWire]
        if {$wire eq "NULL" || [wire_signature $wire] ne $signature([$net getName])} {
            incr moved
        }
    }
    puts $stream "Every net plain: $moved of [llength $routed] routed nets changed, [llength [read_markers $report_dir/eco_drc.rpt]] violations left."
}
puts $stream "Held nets whose wires changed: $changed_held."
close $stream

# ------------------------------------------------------------------------------
# Passes 1, 2 and 4: the database for the next pass
# ------------------------------------------------------------------------------
# With no violation left after the first pass, the second has no net to
# route (an empty list).
if {$pass == 1} {
    save_stage 7_route_held
    exit
}
if {$pass in {2 4}} {
    save_stage 7_route_free
    exit
}

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------
set fillers {}
foreach vt {L SL R} {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose
global_connect

save_stage 7_eco
set stream [open $report_dir/eco_route.txt w]
set input [open $report_dir/eco_route_pass1.txt]
puts $stream "$changes cells changed."
puts $stream "First pass: [string trim [read $input]]"
close $input
set input [open $report_dir/eco_route_pass2.txt]
puts $stream "Second pass: [string trim [read $input]]"
close $input
for {set number 1} {[file exists $report_dir/eco_route_check_$number.txt]} {incr number} {
    set input [open $report_dir/eco_route_check_$number.txt]
    puts $stream [string trim [read $input]]
    close $input
    if {[file exists $report_dir/eco_route_repair_$number.txt]} {
        set input [open $report_dir/eco_route_repair_$number.txt]
        puts $stream "Repair $number: [string trim [read $input]]"
        close $input
    }
    if {[file exists $report_dir/eco_route_repair_${number}_2.txt]} {
        set input [open $report_dir/eco_route_repair_${number}_2.txt]
        puts $stream "Repair $number, second session: [string trim [read $input]]"
        close $input
    }
}
set input [open $report_dir/eco_route_pass5.txt]
puts $stream "Last pass: [string trim [read $input]]"
close $input
close $stream
report_cells $report_dir/eco_cells.txt
