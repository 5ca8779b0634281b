# ==============================================================================
# eco.tcl  agave_top steps of the timing ECO
# ==============================================================================
# Sourced by the common ECO script (flow/lib/eco.tcl) in every session of the
# top's ECO. A proc named eco_level_repair runs after the slew repair of each
# repair session, one named eco_level_route after detailed routing.

# ------------------------------------------------------------------------------
# Threads of the routing session
# ------------------------------------------------------------------------------
# Detailed routing of the ECO goes over every routing cell of the die in its
# first two iterations, however few nets changed: 20 minutes each on four
# threads in signoff_6, 63 minutes in all. The routing session takes the
# detailed router's own thread count. The count stays fixed, so runs repeat.
if {$::env(ECO_STEP) eq "route"} {
    set threads $route_threads
}

# ------------------------------------------------------------------------------
# Violations left by detailed routing
# ------------------------------------------------------------------------------
# The ECO's route of signoff_6 ended with one M6 spacing violation between
# out7_q[26] and the keep-out's routing blockage, unchanged over 60
# iterations. The nets that a remaining violation names lose their wires
# and are routed once more, from new guides; violations that remain after
# that stay in the report for the sign-off's routing and DRC checks.
proc eco_level_route {} {
    set report $::report_dir/eco_drc.rpt
    if {![file exists $report]} {
        error "detailed routing wrote no violation report ($report)"
    }
    set stream [open $report]
    set text [read $stream]
    close $stream
    set block [ord::get_db_block]
    set nets {}
    foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "violation report names net $name, which the database does not hold"
        }
        lappend nets $net
    }
    set nets [lsort -unique $nets]
    set count [regexp -all {violation type:} $text]
    if {!$count} {
        puts "ECO route: no violation left"
        return
    }
    if {![llength $nets]} {
        error "$count violations left, none naming a net that could be routed again"
    }
    file copy -force $report $::report_dir/eco_drc_first.rpt
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        puts "ECO route: [$net getName] routed again after $count violations"
    }
    global_route -start_incremental
    foreach net $nets {
        grt::add_net_to_route $net
    }
    global_route -end_incremental -congestion_report_file $::report_dir/eco_congestion_retry.rpt
    detailed_route \
        -output_drc $report \
        -droute_end_iter 64 \
        -verbose 1
}

# ------------------------------------------------------------------------------
# Slew with margin
# ------------------------------------------------------------------------------
# The ECO's upsizing left 2 of 19 pins over the slew limit in the flow's
# reading of signoff_7's top, while sign-off, which extracts the slow corner
# at maximum RC, read 33 pins at up to 350 ps against 320: two nets of 55
# and 57 loads over 70 um behind BUFx6f and BUFx8 cells, and two single
# loads 155 um from their drivers. After the upsizing, the functional
# session splits every net whose loads read over slew_split_fraction of
# the limit: the loads of each slew_split_bucket square take a buffer of
# their own at their centre, and a single load takes one halfway along its
# wire. The new nets are estimated from placement, and setup is read again.
set slew_split_fraction 0.85
set slew_split_bucket   25.0
set slew_split_buffer   BUFx6f_ASAP7_75t_L

proc eco_db_iterm {pin} {
    set block [ord::get_db_block]
    set name [get_full_name [get_cells -of_objects $pin]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "slew split: no instance $name in the database"
    }
    return [$inst findITerm [get_property $pin lib_pin_name]]
}

proc eco_pin_centre {pin} {
    set box [[eco_db_iterm $pin] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ------------------------------------------------------------------------------
# Hold margin behind the lanes
# ------------------------------------------------------------------------------
# The top times a lane by its timing view, and flat timing of signoff_7 read
# the hops from lane 7's ring outputs into the top's ring_out registers
# 8.4 ps under the top's own reading (-4.6 ps flat at SS, +3.8 ps at the
# top). In the functional session, every endpoint whose hold path starts at
# a lane pin and reads under lane_hold_margin at any corner takes delay
# buffers as the common hold repair places them, up to that margin.
set lane_hold_margin 12.0

# The ECO's routing also moves endpoints that it does not edit. In
# signoff_10, txref_data_port[11] read +0.32 ps at FF before the ECO and
# -0.02 ps after it, with no cell of its path changed, and sign-off failed
# it. Every other endpoint that reads from zero to hold_guard at some corner
# takes delay buffers in the same way, up to the level's hold margin.
set hold_guard 2.0

proc eco_lane_hold {} {
    set lowest [dict create]
    set from_lane [dict create]
    foreach corner $::corners {
        foreach entry [read_endpoints $::report_dir/eco_before_func_${corner}.txt] {
            lassign $entry check endpoint startpoint slack
            if {$check ne "hold"} continue
            if {![dict exists $lowest $endpoint] || $slack < [dict get $lowest $endpoint]} {
                dict set lowest $endpoint $slack
            }
            if {[string match u_lane_* $startpoint]} {
                dict set from_lane $endpoint 1
            }
        }
    }
    set endpoints [dict create]
    set guarded 0
    dict for {endpoint slack} $lowest {
        if {[dict exists $from_lane $endpoint]} {
            if {$slack < $::lane_hold_margin} {
                dict set endpoints $endpoint $::lane_hold_margin
            }
        } elseif {$slack >= 0 && $slack < $::hold_guard} {
            dict set endpoints $endpoint $::hold_margin
            incr guarded
        }
    }
    set delay_cells [list BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L]
    set count 0
    dict for {endpoint target} $endpoints {
        set pin [find_endpoint $endpoint]
        if {$pin eq ""} continue
        foreach {check delay} {setup max hold min} {
            if {![dict exists $::reported $check $endpoint]} continue
            dict for {corner slack} [dict get $::reported $check $endpoint] {
                dict set ::offsets $endpoint $check $corner \
                    [expr {[endpoint_slack $pin $delay $corner] - $slack}]
            }
        }
        for {set tries 0} {$tries < 4 && [reported_slack $pin hold] < $target} {incr tries} {
            incr count
            set name hold_eco_lane_${count}_
            insert_buffer -load_pins $pin -buffer_cell [lindex $delay_cells 0] \
                -buffer_name $name -net_name ${name}net
            set buffer [get_cells ${name}*]
            if {[llength $buffer] != 1} {
                error "lane hold: expected one buffer named ${name}*, found [llength $buffer]"
            }
            set kept ""
            foreach cell $delay_cells {
                replace_cell $buffer $cell
                estimate_buffer_nets $buffer
                if {[reported_slack $pin setup] >= $::setup_repair_target} {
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
        puts [format "lane hold: %s now %.2f ps" $endpoint [reported_slack $pin hold]]
    }
    puts "lane hold: [expr {[dict size $endpoints] - $guarded}] endpoints from the lanes under $::lane_hold_margin ps,\
        $guarded others under $::hold_guard ps, $count buffers"
}

# The block whose outline meets the box from (x1, y1) to (x2, y2), in
# database units.
proc eco_block_under {macros x1 y1 x2 y2} {
    foreach {macro box} $macros {
        if {max($x1, $x2) >= [$box xMin] && min($x1, $x2) <= [$box xMax]
            && max($y1, $y2) >= [$box yMin] && min($y1, $y2) <= [$box yMax]} {
            return $macro
        }
    }
    return ""
}

proc eco_level_repair {} {
    if {$::mode ne "func"} return
    # The slew repair's resized cells leave the resizer's parasitics
    # inconsistent with the extracted ones, and the first insert_buffer of
    # the hold repair behind the lanes then stops with EST-0104 (the top of
    # signoff_15, with 30 slew violations and 9 such hold endpoints). The
    # parasitics are estimated and read again, as after the setup repair.
    if {$::slew_violations} {
        read_parasitics
    }
    eco_lane_hold
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set limit [expr {$::slew_split_fraction * 320.0}]
    set_max_transition $limit [current_design]
    set file [file join $::report_dir eco_slew_split.txt]
    report_check_types -max_slew -violators > $file
    set_max_transition 320 [current_design]
    set stream [open $file]
    set drivers {}
    while {[gets $stream line] >= 0} {
        if {![string match "*(VIOLATED)" $line]} continue
        set pin [sta::find_pin [lindex $line 0]]
        if {$pin eq "NULL" || [get_property $pin direction] ne "input"} continue
        # A clock net was balanced by the tree stage, and a buffer on it
        # moves every sink behind it: in a trial on signoff_8's top the
        # split put one BUFx6f per SRAM group on the SRAM feed. Clock nets
        # are left to the tree.
        if {[[[eco_db_iterm $pin] getNet] getSigType] eq "CLOCK"} {
            puts "slew split: [get_full_name $pin] is on a clock net, left to the tree"
            continue
        }
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            if {![string match *_ASAP7_75t_* [get_name [get_lib_cells -of_objects [get_cells -of_objects $driver]]]]} continue
            lappend drivers [get_full_name $driver]
        }
    }
    close $stream
    # A split buffer whose place lies on a lane or an SRAM is legalized off
    # the block, away from both ends of its net. In signoff_9 the split of
    # a single load behind lane 5 (wire6459 to out4_i[15], 308 ps in the
    # ECO's reading) put its buffer's midpoint on the lane, legalization
    # moved it 43 um north, and sign-off read 427.6 ps at the buffer's input.
    # A single load then takes its buffer at a corner of the L between
    # driver and load, on the driver's side of the block, so that the new
    # buffer drives the wire over the block and the driver only the leg
    # beside it. In signoff_10, where such loads were left as they were,
    # place5246 drove out7_i[15] 104 um across lane 6 and 50 um along its
    # edge, and sign-off read 332.6 ps. A group with no such corner is left
    # as it is.
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros [$inst getName] [$inst getBBox]
        }
    }
    set count 0
    foreach name [lsort -unique $drivers] {
        set driver [get_pins $name]
        set loads [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"]
        set buckets [dict create]
        foreach load $loads {
            lassign [eco_pin_centre $load] x y
            dict lappend buckets [expr {int($x / $dbu / $::slew_split_bucket)}],[expr {int($y / $dbu / $::slew_split_bucket)}] $load
        }
        lassign [eco_pin_centre $driver] driver_x driver_y
        dict for {key members} $buckets {
            set x 0.0
            set y 0.0
            foreach load $members {
                lassign [eco_pin_centre $load] load_x load_y
                set x [expr {$x + $load_x / [llength $members]}]
                set y [expr {$y + $load_y / [llength $members]}]
            }
            if {[llength $loads] == 1} {
                set x [expr {($x + $driver_x) / 2.0}]
                set y [expr {($y + $driver_y) / 2.0}]
            }
            set covering [eco_block_under $macros $x $y $x $y]
            if {$covering ne "" && [llength $loads] == 1} {
                lassign [eco_pin_centre [lindex $members 0]] load_x load_y
                foreach {corner_x corner_y} [list $driver_x $load_y $load_x $driver_y] {
                    if {[eco_block_under $macros $driver_x $driver_y $corner_x $corner_y] eq ""} {
                        puts [format "slew split: %s, single load, buffer at the corner (%.1f, %.1f) um beside %s" \
                            $name [expr {$corner_x / $dbu}] [expr {$corner_y / $dbu}] $covering]
                        set x $corner_x
                        set y $corner_y
                        set covering ""
                        break
                    }
                }
            }
            if {$covering ne ""} {
                puts [format "slew split: %s, group at (%.1f, %.1f) um lies on %s, left as it is" \
                    $name [expr {$x / $dbu}] [expr {$y / $dbu}] $covering]
                continue
            }
            incr count
            set buffer_name slew_eco_${count}_
            insert_buffer -load_pins $members -buffer_cell $::slew_split_buffer \
                -buffer_name $buffer_name -net_name ${buffer_name}_net
            set cell [get_cells ${buffer_name}*]
            if {[llength $cell] != 1} {
                error "slew split: expected one buffer named ${buffer_name}*, found [llength $cell]"
            }
            set inst [$block findInst [get_full_name $cell]]
            if {$inst eq "NULL"} {
                error "slew split: buffer [get_full_name $cell] is not in the database"
            }
            $inst setLocation [expr {round($x)}] [expr {round($y)}]
            $inst setPlacementStatus PLACED
            estimate_buffer_nets $cell
        }
        puts "slew split: $name, [llength $loads] loads in [dict size $buckets] groups"
    }
    puts "slew split: [llength [lsort -unique $drivers]] nets, $count buffers, slew violations now [sta::max_slew_violation_count]"
}
