# ==============================================================================
# eco.tcl  timing ECO on the routed database of a level
# ==============================================================================

source flow/lib/open.tcl
if {[info exists ::env(BLOCK_LIBERTY)]} {
    foreach template $::env(BLOCK_LIBERTY) {
        read_corner_liberty $template
    }
}
set ::clock_tree_built 1

set step $::env(ECO_STEP)
set from $::env(ECO_FROM)
set mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "func"}]

# ------------------------------------------------------------------------------
# Timing helpers
# ------------------------------------------------------------------------------
# The parasitics come from a SPEF written by an extraction session of its
# own, because extraction drops the router's patches from the database that
# a repair session writes back. They are read ahead of the constraints,
# whose port delays count from the clock arrivals. Nets that an earlier
# session changed have no wires yet and keep the placement estimate.
proc read_parasitics {} {
    estimate_parasitics -placement
    set spef $::build_dir/$::from.spef
    if {[llength $::corners] > 1} {
        foreach corner $::corners {
            read_spef -corner $corner $spef
        }
    } else {
        read_spef $spef
    }
}

proc read_timing {} {
    source $::kit_dir/setRC.tcl
    read_parasitics
    read_sdc [set ::sdc_$::mode]
    foreach pattern $::kit_dont_use {
        set_dont_use [get_lib_cells $pattern]
    }
    set_dont_use [get_lib_cells *_ASAP7_75t_R]
}

# Endpoints under a slack, worst first, as {endpoint startpoint slack_ps}.
proc endpoints_below {delay limit} {
    set found {}
    foreach path [find_timing_paths -path_delay $delay -slack_max $limit \
                      -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack] {
        set slack [get_property $path slack]
        if {$slack >= $limit} continue
        lappend found [list [get_full_name [get_property $path endpoint]] \
                           [get_full_name [get_property $path startpoint]] $slack]
    }
    return $found
}

# Worst slack, total and count of the failing endpoints of each check, and
# every endpoint within 50 ps of failing, whose slack the repair session
# needs as the single-corner reading of its setup or hold.
proc write_timing_report {file} {
    set stream [open $file w]
    puts $stream [format "%-6s %-6s %-6s %10s %10s %8s" mode corner check wns_ps tns_ps failing]
    set listed {}
    foreach {check delay} {setup max hold min} {
        set worst [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1]
        set wns [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : 0.0}]
        set total 0.0
        set count 0
        foreach endpoint [endpoints_below $delay 50] {
            lappend listed [linsert $endpoint 0 $check]
            set slack [lindex $endpoint 2]
            if {$slack < 0} {
                set total [expr {$total + $slack}]
                incr count
            }
        }
        puts $stream [format "%-6s %-6s %-6s %10.2f %10.2f %8d" $::mode $::corner $check \
            $wns $total $count]
    }
    puts $stream ""
    foreach entry $listed {
        lassign $entry check endpoint startpoint slack
        puts $stream [format "%-6s %8.2f  %s from %s" $check $slack $endpoint $startpoint]
    }
    close $stream
}

# A pin or an output port by its full name, without pattern matching.
# Instances that drive a pin over its slew limit
proc slew_drivers {} {
    set file [file join $::report_dir eco_slew.txt]
    report_check_types -max_slew -violators > $file
    set stream [open $file]
    set drivers {}
    while {[gets $stream line] >= 0} {
        if {![string match "*(VIOLATED)" $line]} continue
        set pin [sta::find_pin [lindex $line 0]]
        if {$pin eq "NULL"} continue
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            # A lane or an SRAM drives some top nets. It has no larger
            # twin, and sta::find_equiv_cells on a macro's view stops the
            # session with signal 11 (the top's slew repair of top_groute_6).
            set cell [get_cells -of_objects $driver]
            if {![string match *_ASAP7_75t_* [get_name [get_lib_cells -of_objects $cell]]]} continue
            lappend drivers [get_full_name $cell]
        }
    }
    close $stream
    file delete $file
    return [lsort -unique $drivers]
}

# The next larger cell of the same function and flavour
proc upsize_cell {name} {
    set cell [get_cells $name]
    set master [get_lib_cells -of_objects $cell]
    set master_name [get_full_name $master]
    if {![regexp {_ASAP7_75t_(\w+)$} [get_name $master] -> flavour]} {
        return
    }
    set area [get_property $master area]
    set best ""
    set best_area 0
    # sta::find_equiv_cells stops with signal 11 until equivalent cells
    # are built, which otherwise only the resizer's own repairs do (the
    # top's functional session of top_groute_6 had no setup miss). They are
    # built from the cell's own library, which holds every size of its
    # family in its flavour.
    sta::make_equiv_cells [$master liberty_library]
    foreach candidate [sta::find_equiv_cells $master] {
        set candidate_name [get_name $candidate]
        if {![string match *_ASAP7_75t_$flavour $candidate_name]} continue
        set excluded 0
        foreach pattern $::kit_dont_use {
            if {[string match $pattern $candidate_name]} { set excluded 1 }
        }
        if {$excluded} continue
        set candidate_area [get_property $candidate area]
        if {$candidate_area <= $area} continue
        if {$best eq "" || $candidate_area < $best_area} {
            set best $candidate_name
            set best_area $candidate_area
        }
    }
    if {$best ne ""} {
        replace_cell $cell $best
    }
}

# Steps each cell of the worst path to an output port up in size, one size
# at a time, from the port back to the launching register. A step stays only
# where it gains setup slack and leaves hold at or above zero.
proc upsize_port_path {pin target {hold_floor 0}} {
    set path [lindex [find_timing_paths -path_delay max -to $pin -sort_by_slack] 0]
    set cells {}
    foreach point [get_property $path points] {
        set point_pin [get_property $point pin]
        if {[get_property $point_pin direction] ne "output"} continue
        if {[$point_pin is_top_level_port]} continue
        set cells [linsert $cells 0 [get_full_name [get_cells -of_objects $point_pin]]]
    }
    foreach name $cells {
        for {set step 0} {$step < 3 && [reported_slack $pin setup] < $target} {incr step} {
            set before [reported_slack $pin setup]
            set master [get_full_name [get_lib_cells -of_objects [get_cells $name]]]
            upsize_cell $name
            if {[get_full_name [get_lib_cells -of_objects [get_cells $name]]] eq $master} break
            if {[reported_slack $pin setup] <= $before + 0.5 || [reported_slack $pin hold] < $hold_floor} {
                replace_cell [get_cells $name] [lindex [split $master /] end]
                break
            }
        }
    }

    # Then the same cells in the fastest threshold flavour
    foreach name $cells {
        if {[reported_slack $pin setup] >= $target} break
        set master [lindex [split [get_full_name [get_lib_cells -of_objects [get_cells $name]]] /] end]
        if {![regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} fast]} continue
        set before [reported_slack $pin setup]
        replace_cell [get_cells $name] $fast
        if {[reported_slack $pin setup] <= $before + 0.5 || [reported_slack $pin hold] < $hold_floor} {
            replace_cell [get_cells $name] $master
        }
    }
}

proc find_endpoint {name} {
    set pin [sta::find_pin $name]
    return [expr {$pin eq "NULL" ? "" : $pin}]
}

proc endpoint_slack {pin delay {corner ""}} {
    set options {}
    if {$corner ne ""} {
        lappend options -corner $corner
    }
    set paths [find_timing_paths -path_delay $delay -to $pin {*}$options]
    return [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e9}]
}

# The nets on both sides of a buffer that the repair adds lose their
# extracted parasitics and, in a session that read a SPEF, get no placement
# estimate either, so the wire from the old driver to the buffer counts as
# nothing. Each is estimated again from the placement after every change.
# On the hop above, the first buffer then read +34.8 ps of hold at SS, not
# -5.9 ps.
proc estimate_buffer_nets {buffer} {
    foreach pin [get_pins -of_objects $buffer] {
        set net [get_nets -of_objects $pin]
        if {$net ne ""} {
            est::estimate_parasitic_net $net
        }
    }
}

# Every pin of a net by name, to find the nets that the repair changed.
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

# Reported endpoints of one report file as {check endpoint startpoint slack_ps}.
proc read_endpoints {file} {
    set endpoints {}
    set stream [open $file]
    while {[gets $stream line] >= 0} {
        if {[regexp {^(setup|hold)\s+(\S+)\s+(\S+) from (\S+)$} $line -> check slack endpoint startpoint]} {
            lappend endpoints [list $check $endpoint $startpoint $slack]
        }
    }
    close $stream
    return $endpoints
}

# Slack at one corner, corrected by the endpoint's offset from its
# single-corner report, and the worst of it over the corners.
proc corrected_slack {pin check corner} {
    set delay [expr {$check eq "setup" ? "max" : "min"}]
    set offset 0.0
    set name [get_full_name $pin]
    if {[dict exists $::offsets $name $check $corner]} {
        set offset [dict get $::offsets $name $check $corner]
    }
    return [expr {[endpoint_slack $pin $delay $corner] - $offset}]
}

proc reported_slack {pin check} {
    set worst 1e9
    foreach corner $::corners {
        set worst [expr {min($worst, [corrected_slack $pin $check $corner])}]
    }
    return $worst
}

# ------------------------------------------------------------------------------
# Steps of a level
# ------------------------------------------------------------------------------
# A level can add steps of its own: eco_level_repair runs in each repair
# session after the slew repair, eco_level_route in the routing session
# after detailed routing.
if {[file exists flow/$::env(BLOCK)/eco.tcl]} {
    source flow/$::env(BLOCK)/eco.tcl
}

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------
# A database that passed a step unchanged brought its parasitics along.
if {$step eq "extract"} {
    if {[file exists $build_dir/$from.spef]} {
        exit
    }
    read_db $build_dir/$from.odb
    extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
    write_spef $build_dir/$from.spef
    exit
}

# ------------------------------------------------------------------------------
# Timing report
# ------------------------------------------------------------------------------
# One mode at one corner a session, as sign-off times them: the port delays
# count from the register nearest the mean clock arrival, and with several
# corners loaded the constraints pick one register for all of them.
if {$step eq "report"} {
    set tag $::env(ECO_TAG)
    set corner [lindex $corners 0]
    set file $report_dir/eco_${tag}_${mode}_${corner}.txt

    # A database that passed through unchanged keeps its report from before.
    set unchanged 0
    if {$tag eq "after"} {
        set input [open $report_dir/eco_route.txt]
        set unchanged [string match "No cell changed*" [read $input]]
        close $input
    }
    if {$unchanged} {
        file copy -force $report_dir/eco_before_${mode}_${corner}.txt $file
    } else {
        read_db $build_dir/$from.odb
        read_timing
        write_timing_report $file
    }

    # Summary of the stage
    # Each report after the ECO writes the table again from the files that
    # exist, so the last one holds every mode and corner.
    if {$tag eq "after"} {
        set stream [open $report_dir/eco.txt w]
        set input [open $report_dir/eco_route.txt]
        puts -nonewline $stream [read $input]
        close $input
        puts $stream ""
        puts $stream [format "%-6s %-6s %-6s %12s %8s %12s %8s" mode corner check \
            before_ps failing after_ps failing]
        foreach after [lsort [glob $report_dir/eco_after_*.txt]] {
            set before [string map {eco_after_ eco_before_} $after]
            set rows {}
            foreach name [list $before $after] {
                set input [open $name]
                gets $input
                foreach check {setup hold} {
                    gets $input line
                    lappend rows $line
                }
                close $input
            }
            foreach before_row [lrange $rows 0 1] after_row [lrange $rows 2 3] {
                puts $stream [format "%-6s %-6s %-6s %12s %8s %12s %8s" {*}[lrange $before_row 0 2] \
                    [lindex $before_row 3] [lindex $before_row 5] [lindex $after_row 3] [lindex $after_row 5]]
            }
        }
        close $stream
    }
    exit
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# One session for each mode, with every corner loaded, so that a hold buffer
# is checked against setup at SS. The failing endpoints and their slacks
# come from the single-corner reports.
if {$step eq "repair"} {
    set output $::env(ECO_TO)
    set failures {}
    set reported {}
    foreach corner $corners {
        foreach entry [read_endpoints $report_dir/eco_before_${mode}_${corner}.txt] {
            lassign $entry check endpoint startpoint slack
            dict set reported $check $endpoint $corner $slack
            if {$slack < 0} {
                lappend failures [list $check $endpoint $startpoint $slack $corner]
            }
        }
    }
    # Slew
    # Sign-off also holds every pin to the slew limit, which the routed
    # wires can break where the estimates met it (22 pins at up to 340 ps
    # against 320 on lane_route_5). The functional session repairs them.
    # The resizer places each new buffer through the detailed placer, which
    # sets itself up only when it first runs on the block (signal 8 in a
    # session without fillers), so the check runs first.
    read_db $build_dir/$from.odb
    set block [ord::get_db_block]
    remove_fillers
    check_placement
    read_timing
    report_check_types -max_slew -max_capacitance -max_fanout > /dev/null
    set slew_violations 0
    if {$mode eq "func"} {
        set slew_violations [sta::max_slew_violation_count]
    }

    set stream [open $report_dir/eco_repair_$mode.txt w]
    if {![llength $failures] && !$slew_violations} {
        puts $stream "failing endpoints 0"
        puts $stream "slew violations 0"
        puts $stream "changed cells 0"
        close $stream
        if {$from ne $output} {
            file copy -force $build_dir/$from.odb $build_dir/$output.odb
            file copy -force $build_dir/$from.spef $build_dir/$output.spef
        }
        exit
    }


    # rsz::repair_setup_pin skips the set-up of the limit checks that
    # repair_timing does, and then stops in the capacitance check (signal
    # 11). Reporting the limits once sets them up.
    report_check_types -max_slew -max_capacitance -max_fanout > /dev/null

    foreach inst [$block getInsts] {
        set master_before([$inst getName]) [[$inst getMaster] getName]
        set origin_before([$inst getName]) [$inst getOrigin]
    }
    foreach net [$block getNets] {
        set terms_before([$net getName]) [net_terms $net]
    }

    # Reported slack
    # With three corners loaded, the constraints count the port delays from
    # one register for all corners, so a port path reads a few picoseconds
    # apart from its single-corner report. Each endpoint's difference is
    # taken before any change, and every later reading is corrected by it.
    set offsets {}
    foreach failure $failures {
        set endpoint [lindex $failure 1]
        set pin [find_endpoint $endpoint]
        if {$pin eq ""} continue
        foreach {check delay} {setup max hold min} {
            if {![dict exists $reported $check $endpoint]} continue
            dict for {corner slack} [dict get $reported $check $endpoint] {
                dict set offsets $endpoint $check $corner \
                    [expr {[endpoint_slack $pin $delay $corner] - $slack}]
            }
        }
    }

    # Setup
    # Each failing path is resized until the endpoint has 8 ps to spare, so
    # that the new routes of the changed nets cannot take it below zero. At
    # 2 ps, ref_data_q[22] of the lane of signoff_3 went from +3.8 ps at the
    # repair to -1.9 ps once routed and extracted.
    set setup_repair_target 8.0
    set port_paths {}
    foreach failure [lsort -unique -index 1 [lsearch -all -inline -index 0 $failures setup]] {
        set pin [find_endpoint [lindex $failure 1]]
        if {$pin eq ""} continue

        # rsz::repair_setup_pin stops with signal 11 on an output port
        # endpoint (ring_out_valid of the lane in signoff_4), so the cells
        # of such a path are stepped up in size instead.
        if {[$pin is_top_level_port]} {
            lappend port_paths [list $pin 0]
            continue
        }

        # A path from an input port runs through the hold buffers in front of
        # its flop, and repair_setup_pin speeds them up with no regard to hold
        # (signoff_13's lane: snap_rdata_q[11] went from -16.5 ps of setup to
        # +83.3 ps, and to -23.4 ps of hold). Such a path is stepped up like
        # an output port's, each step keeping hold at the level's margin or
        # at what the endpoint had.
        if {[llength [get_ports -quiet [lindex $failure 2]]]} {
            lappend port_paths [list $pin [expr {min($hold_margin, [reported_slack $pin hold])}]]
            continue
        }
        for {set pass 0} {$pass < 10 && [reported_slack $pin setup] < $setup_repair_target} {incr pass} {
            rsz::repair_setup_pin $pin
        }

        # What the resizer leaves short is stepped up like a port path
        # (signoff_13's lane: u_engine.u_filter_multiplier.qq_high[23] at
        # -3.06 ps after ten passes).
        if {[reported_slack $pin setup] < $setup_repair_target} {
            lappend port_paths [list $pin [expr {min($hold_margin, [reported_slack $pin hold])}]]
        }
    }

    # The port paths come last, because the resizer stops with EST-0104 in
    # its next repair once a cell has been replaced in a session that read
    # extracted parasitics.
    foreach entry $port_paths {
        upsize_port_path {*}[linsert $entry 1 $setup_repair_target]
    }

    # A cell that the setup repair resized, even one put back to its old
    # size, leaves the resizer's parasitics inconsistent with the extracted
    # ones, and the next insert_buffer stops with EST-0104 (the lane of the
    # ba07e23 build, with four output port and four hold failures). The
    # parasitics are estimated and read again, as at the start.
    if {[llength [lsearch -all -index 0 $failures setup]]} {
        read_parasitics
    }

    # Hold
    # Delay buffers go in front of each failing endpoint, one at a time, up
    # to the level's hold margin. Of the candidates, the slowest one that
    # leaves setup the same 8 ps as the setup repair is kept; when none
    # does, the buffer is taken out again and the endpoint keeps what it
    # has. At 2 ps, with the wire to the first buffer read as nothing, the
    # hop from scan_in[0] into u_engine.u_tap_line.entry[24] of the lane of
    # signoff_5 took five buffers and went from +2.7 ps at the repair to
    # -35.7 ps once routed and extracted.
    set delay_cells [list BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L]
    set delay_count 0
    foreach failure [lsort -unique -index 1 [lsearch -all -inline -index 0 $failures hold]] {
        set pin [find_endpoint [lindex $failure 1]]
        if {$pin eq ""} continue
        for {set tries 0} {$tries < 6 && [reported_slack $pin hold] < $hold_margin} {incr tries} {
            incr delay_count
            set name hold_eco_${mode}_${delay_count}_
            insert_buffer -load_pins $pin -buffer_cell [lindex $delay_cells 0] \
                -buffer_name $name -net_name ${name}net
            set buffer [get_cells ${name}*]
            if {[llength $buffer] != 1} {
                error "expected one buffer named ${name}*, found [llength $buffer]"
            }
            set kept ""
            foreach cell $delay_cells {
                replace_cell $buffer $cell
                estimate_buffer_nets $buffer
                if {[reported_slack $pin setup] >= $setup_repair_target} {
                    set kept $cell
                }
            }
            if {$kept eq ""} {
                rsz::remove_buffers_cmd [list $buffer]
                break
            }
            replace_cell $buffer $kept
            estimate_buffer_nets $buffer
        }
    }

    # repair_design refuses extracted parasitics (EST-0104), so each
    # violating pin's driver steps up in size within its footprint family
    # and threshold flavour, up to three rounds.
    if {$slew_violations} {
        for {set round 0} {$round < 3 && [sta::max_slew_violation_count] > 0} {incr round} {
            foreach driver [slew_drivers] {
                upsize_cell $driver
            }
        }
    }
    if {[info procs eco_level_repair] ne ""} {
        eco_level_repair
    }

    # Legalization of the new and resized cells
    # Every other cell is locked, so the detailed placer moves only the
    # cells that the repair put on top of the routed rows.
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![info exists master_before($name)] || $master_before($name) ne [[$inst getMaster] getName]} {
            lappend changed $inst
        } else {
            set status($name) [$inst getPlacementStatus]
            $inst setPlacementStatus LOCKED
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

    # Nets to route again
    # A net is routed again when its pins changed or one of its cells was
    # added, resized or moved. Its wires are removed, so that detailed
    # routing takes it from its new guides.
    set moved {}
    foreach inst $changed {
        dict set moved [$inst getName] 1
    }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[info exists origin_before($name)] && $origin_before($name) ne [$inst getOrigin]} {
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

    save_stage $output

    # Repair report
    puts $stream "slew violations $slew_violations, after the repair [sta::max_slew_violation_count]"
    puts $stream "failing endpoints [llength $failures]"
    foreach failure $failures {
        lassign $failure check endpoint startpoint slack corner
        set pin [find_endpoint $endpoint]
        set now n/a
        set other n/a
        if {$pin ne ""} {
            set now [format %.2f [corrected_slack $pin $check $corner]]
            set other [format %.2f [reported_slack $pin [expr {$check eq "setup" ? "hold" : "setup"}]]]
        }
        puts $stream [format "  %-6s %-3s %8.2f -> %8s  (other check %8s)  %s from %s" $check $corner \
            $slack $now $other $endpoint $startpoint]
    }
    puts $stream "changed cells [llength $changed]"
    foreach inst $changed {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[info exists master_before($name)]} {
            puts $stream [format "  resized  %-40s %s -> %s" $name $master_before($name) $master]
        } else {
            puts $stream [format "  added    %-40s %s" $name $master]
        }
    }
    puts $stream "rerouted nets [llength $rerouted]"
    foreach name $rerouted {
        puts $stream "  $name"
    }
    close $stream
    exit
}

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
# A level with no failing endpoint, or none that the repair could change,
# passes through as the routed database itself.
set changes 0
foreach file [glob $report_dir/eco_repair_*.txt] {
    set input [open $file]
    regexp {changed cells (\d+)} [read $input] -> count
    close $input
    incr changes $count
}
set stream [open $report_dir/eco_route.txt w]
if {!$changes} {
    file copy -force $build_dir/7_route.odb $build_dir/7_eco.odb
    file copy -force $build_dir/7_route.spef $build_dir/7_eco.spef
    puts $stream "No cell changed: 7_eco.odb is 7_route.odb unchanged."
    close $stream
    exit
}

read_db $build_dir/$from.odb
set block [ord::get_db_block]

# Retry after DRT-1231
# Detailed routing of a routed block can stop on a pin without an access
# point on a net that the repair did not touch. The second attempt removes
# the wires of the nets that the first one named, so they are routed again.
# The router names the pin as "[ERROR DRT-1231] Pin <instance>/<pin> does
# not have access point", with the instance name as the database holds it
# (escapes included); an owner named PIN is read as a port. An owner that
# the database does not hold stops the retry.
if {[info exists ::env(ECO_RETRY_LOG)]} {
    set log ""
    foreach file $::env(ECO_RETRY_LOG) {
        set input [open $file]
        append log [read $input]
        close $input
    }
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+)/(\S+) does not have access point} $log]
    if {![llength $pins]} {
        error "no DRT-1231 in $::env(ECO_RETRY_LOG), so another attempt would fail the same way"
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

# Global routing of the nets without wires
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
if {[file exists flow/$::env(BLOCK)/route.tcl]} {
    source flow/$::env(BLOCK)/route.tcl
}
global_route -start_incremental
set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    grt::add_net_to_route $net
    lappend unrouted $net
}
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt

# Guides of local nets
# The incremental global route gives no guide to a net whose pins lie in one
# routing cell, and detailed routing then leaves it open (a hold buffer in
# the row next to its flop). Such a net gets the guides that a full global
# route gives it: M1 and M2 over the cells around its pins.
set cell_size [lindex [[$block getGCellGrid] getGridX] 1]
set tech [ord::get_db_tech]
foreach net $unrouted {
    if {[llength [$net getGuides]] || [llength [$net getBTerms]]} continue
    set box {}
    foreach iterm [$net getITerms] {
        set pin [$iterm getBBox]
        set corners [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]
        if {![llength $box]} {
            set box $corners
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

# Detailed routing
set_thread_count $threads
detailed_route \
    -output_drc $report_dir/eco_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1
if {[info procs eco_level_route] ne ""} {
    eco_level_route
}

# Fill
set fillers {}
foreach vt {L SL R} {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose
global_connect

save_stage 7_eco
puts $stream "$changes cells changed, [llength $unrouted] nets routed again."
close $stream
report_cells $report_dir/eco_cells.txt
