# ==============================================================================
# clock.tcl  agave_top clock trunks and register group delay lines
# ==============================================================================

# ------------------------------------------------------------------------------
# Tree settings
# ------------------------------------------------------------------------------
# The builder grows subtrees only below the register group roots that the
# trunks end on. No macro sits below a group root, so the lanes' insertion
# delay is left out of its balancing and added by the delay lines instead.
set cts_root_buffer      BUFx12f_ASAP7_75t_L
set cts_buffers          {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# The top's registers stand sparser than the lane's, and leaves of 20 sinks
# within 30 um left clock pins of the reference FIFOs at 58 to 61 ps at TT
# in the placement estimates of top_cts_17 and top_cts_18, which read 12 to
# 15 ps under the routed figures on leaf nets (signoff_6). Sign-off allows
# 60 ps, so the top's leaves are smaller.
set cts_cluster_size     12
set cts_cluster_diameter 20
set cts_options          {-no_insertion_delay}

set trunk_buffer         BUFx16f_ASAP7_75t_L
set group_buffer         BUFx12f_ASAP7_75t_L
set line_buffer          BUFx4_ASAP7_75t_L
set sram_buffer          BUFx8_ASAP7_75t_L

# Planned arrival of each group at SS, in ps, against the mean lane register
# (against the mean ref_clk register for the txref port registers). The
# reference channels set the ref_clk mean and are not adjusted. The
# tolerance is half the delay of one line buffer.
array set planned_offset {sram -130 bank 0 launch 15 top 0 ports 0 ring 0 ringports 0 channel {}}
set offset_tolerance     7
set balance_rounds       8

# ------------------------------------------------------------------------------
# Trunk cells
# ------------------------------------------------------------------------------
proc trunk_cell {name master input x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    [$buffer findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm Y] connect $output
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    lappend ::trunk_nets [$output getName]
    return $output
}

proc iterm_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc nearest_column {x} {
    set column 0
    set best inf
    for {set candidate 0} {$candidate < 4} {incr candidate} {
        set distance [expr {abs($x - [lindex $::column_x $candidate])}]
        if {$distance < $best} {
            set best $distance
            set column $candidate
        }
    }
    return $column
}

proc driver_net {inst_name} {
    return [[[[ord::get_db_block] findInst $inst_name] findITerm Y] getNet]
}

# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------
# Lane k stands in column k (south row) and lane 7 - k in column k (north
# row). Each trunk tap stands on the spine at the mean x of its column's two
# lane clock pins.
proc spine_geometry {} {
    set block [ord::get_db_block]
    set south_top [[[$block findInst u_lane_0] getBBox] yMax]
    set north_bottom [[[$block findInst u_lane_7] getBBox] yMin]
    set ::spine_y [expr {($south_top + $north_bottom) / 2.0}]
    set die [$block getDieArea]
    set ::centre_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
    set ::column_x {}
    for {set column 0} {$column < 4} {incr column} {
        set south [lindex [iterm_centre [[$block findInst u_lane_$column] findITerm core_clk]] 0]
        set north [lindex [iterm_centre [[$block findInst u_lane_[expr {7 - $column}]] findITerm core_clk]] 0]
        lappend ::column_x [expr {($south + $north) / 2.0}]
    }
    set ::branch_x [list [expr {([lindex $::column_x 0] + [lindex $::column_x 1]) / 2.0}] \
                         [expr {([lindex $::column_x 2] + [lindex $::column_x 3]) / 2.0}]]
}

# Root at the spine centre, one branch for each half and one tap for each
# column. Returns the four tap nets.
proc build_trunk {prefix input} {
    set root [trunk_cell ${prefix}_root $::trunk_buffer $input $::centre_x $::spine_y]
    set taps {}
    foreach side {0 1} {
        set branch [trunk_cell ${prefix}_branch_$side $::trunk_buffer $root [lindex $::branch_x $side] $::spine_y]
        foreach column [list [expr {2 * $side}] [expr {2 * $side + 1}]] {
            lappend taps [trunk_cell ${prefix}_tap_$column $::trunk_buffer $branch [lindex $::column_x $column] $::spine_y]
        }
    }
    return $taps
}

# A group root on a tap, with the group's clock pins moved onto its output.
# The delay line is later put between the tap and the group root.
proc group_root {name tap pins x y reference} {
    set output [trunk_cell $name $::group_buffer $tap $x $y]
    set ::trunk_nets [lrange $::trunk_nets 0 end-1]
    foreach pin $pins {
        $pin disconnect
        $pin connect $output
    }
    dict set ::groups $name [dict create tap $tap reference $reference \
        offset $::planned_offset([lindex [split $name _] 1]) line {}]
    return $output
}

# ------------------------------------------------------------------------------
# Register groups
# ------------------------------------------------------------------------------
# Groups follow the connections, traced through buffers and inverters in the
# database: registers that drive an out* port form the output bank, those
# that capture from a lane output join them, those that drive a lane input
# are launch registers, and a register that does both stays with the other
# top registers. Each grouped register is clocked from the column of the lane
# that it serves (its port's lane for the bank).
proc stage_cell {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc register_cell {inst} {
    return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

# Registers that drive a net, back through buffers and inverters
proc driving_registers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[register_cell $inst]} {
            lappend found $inst
        } elseif {[stage_cell $inst]} {
            set input [$inst findITerm A]
            if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                lappend found {*}[driving_registers [$input getNet]]
            }
        }
    }
    return $found
}

# Registers that a net feeds on their D pin, forward through buffers
proc loaded_registers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[register_cell $inst] && [[$iterm getMTerm] getName] eq "D"} {
            lappend found $inst
        } elseif {[stage_cell $inst]} {
            set output [$inst findITerm Y]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend found {*}[loaded_registers [$output getNet]]
            }
        }
    }
    return $found
}

# Registers that a net reaches on their D pin through at most DEPTH cells
# of any kind, which passes the synchronous clear in front of a port
# register.
proc captured_registers {net depth} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[register_cell $inst]} {
            if {[[$iterm getMTerm] getName] eq "D"} {
                lappend found $inst
            }
        } elseif {$depth > 0} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[captured_registers [$output getNet] [expr {$depth - 1}]]
                }
            }
        }
    }
    return $found
}

proc lane_column {lane} {
    return [expr {$lane < 4 ? $lane : 7 - $lane}]
}

# Returns a dictionary from register name to {kind column}.
proc register_groups {} {
    set block [ord::get_db_block]
    set roles [dict create]
    foreach bterm [$block getBTerms] {
        if {![regexp {^out([0-7])_} [$bterm getName] -> lane]} continue
        foreach inst [driving_registers [$bterm getNet]] {
            dict set roles [$inst getName] [list bank [lane_column $lane]]
        }
    }
    # The symbol strobe is the one core_clk input port. Sign-off holds its
    # register within 5 % of the period of the mean arrival at every
    # corner. Among the top registers of its column it ran 83 ps early at
    # SS and missed setup by 59.4 ps behind 13 hold buffers (top_groute_5),
    # and on the output bank's root, 180 um away, the tree builder gave it a
    # root clone of its own that skipped the bank's delay line. It has a
    # group of its own in its column, balanced by its own delay line.
    foreach inst [lsort -unique [captured_registers [[$block findBTerm sym_strobe] getNet] 3]] {
        lassign [$inst getLocation] x y
        dict set roles [$inst getName] [list ports [nearest_column $x]]
    }
    for {set lane 0} {$lane < 8} {incr lane} {
        foreach iterm [[$block findInst u_lane_$lane] getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            if {[[$iterm getMTerm] getName] in {core_clk rx_clk ring_clk}} continue
            if {[$iterm isOutputSignal]} {
                foreach inst [loaded_registers $net] {
                    dict lappend captures [$inst getName] $lane
                }
            } else {
                foreach inst [driving_registers $net] {
                    dict lappend launches [$inst getName] $lane
                }
            }
        }
    }
    foreach {name lanes} [expr {[info exists captures] ? $captures : {}}] {
        if {[dict exists $roles $name]} continue
        set kind bank
        if {[info exists launches] && [dict exists $launches $name]} {
            set kind top
        }
        dict set roles $name [list $kind [lane_column [lindex $lanes 0]]]
    }
    foreach {name lanes} [expr {[info exists launches] ? $launches : {}}] {
        if {[dict exists $roles $name]} continue
        set columns [lsort -unique [lmap lane $lanes {lane_column $lane}]]
        if {[llength $columns] == 1} {
            dict set roles $name [list launch [lindex $columns 0]]
        }
    }
    return $roles
}

# ------------------------------------------------------------------------------
# core_clk
# ------------------------------------------------------------------------------
# A tap drives its column's two lane clock pins with nothing between, and the
# column's group roots.
proc build_core_clock {} {
    set block [ord::get_db_block]
    set root [driver_net u_core_clock_mux.u_select]
    set kinds [register_groups]

    set lane_pins [dict create]
    set loads [dict create]
    foreach iterm [$root getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^u_lane_([0-7])$} [$inst getName] -> lane]} {
            dict set lane_pins $lane $iterm
            continue
        }
        if {[dict exists $kinds [$inst getName]]} {
            lassign [dict get $kinds [$inst getName]] kind column
        } else {
            set kind top
            set column [nearest_column [lindex [iterm_centre $iterm] 0]]
        }
        dict lappend loads $column,$kind $iterm
    }

    set taps [build_trunk core_trunk $root]
    # The output bank groups hang on a centre buffer of their own beside the
    # trunk root, so that the root drives the two branches alone. With the
    # bank group roots and the SRAM groups on the root's net, its Steiner
    # tree reached the two branches over unequal wires, and the lane clock
    # pins of the two halves came 316 to 395 ps at SS (signoff_6's tree;
    # 289 to 320 ps with the centre buffer in top_cts_16).
    set trunk_root [trunk_cell core_trunk_centre $::trunk_buffer \
        [[ord::get_db_block] findNet core_trunk_root_net] $::centre_x $::spine_y]
    set group_nets {}
    for {set column 0} {$column < 4} {incr column} {
        set tap [lindex $taps $column]
        set pins [list [dict get $lane_pins $column] [dict get $lane_pins [expr {7 - $column}]]]
        foreach pin $pins {
            $pin disconnect
            $pin connect $tap
        }
        foreach kind {top bank launch ports} {
            if {![dict exists $loads $column,$kind]} continue
            set members [dict get $loads $column,$kind]
            # The output bank stands in the centre column, next to the
            # trunk root, so its groups are fed from there.
            set feed $tap
            set x [lindex $::column_x $column]
            if {$kind eq "bank"} {
                set feed $trunk_root
                set x $::centre_x
            }
            lappend group_nets [[group_root core_${kind}_$column $feed $members \
                $x $::spine_y {lanes core_clk}] getName]
        }
    }
    puts "clock: core_clk trunk to taps at x = [join [lmap x $::column_x {format %.1f [expr {$x / 1000.0}]}] {, }] um"
    return $group_nets
}

# ------------------------------------------------------------------------------
# ref_clk
# ------------------------------------------------------------------------------
# Each tap feeds the two reference channels of its column. The txref port
# registers and the other ref_clk registers near the port hang on their own
# group root at the mux, and their delay line brings them to the mean.
proc build_ref_clock {} {
    set block [ord::get_db_block]
    set root [driver_net u_ref_clock_mux.u_select]
    set loads [dict create]
    set near_port {}
    foreach iterm [$root getITerms] {
        if {![$iterm isInputSignal]} continue
        set name [[$iterm getInst] getName]
        if {[regexp {^u_reference_channel_([0-7])\.} $name -> channel]} {
            dict lappend loads $channel $iterm
        } else {
            lappend near_port $iterm
        }
    }

    set taps [build_trunk ref_trunk $root]
    set group_nets {}
    for {set column 0} {$column < 4} {incr column} {
        foreach channel [list $column [expr {7 - $column}]] {
            set members [dict get $loads $channel]
            lappend group_nets [[group_root ref_channel_$channel [lindex $taps $column] $members \
                [lindex $::column_x $column] $::spine_y {sinks ref}] getName]
        }
    }
    lassign [[$block findInst u_ref_clock_mux.u_select] getLocation] x y
    lappend group_nets [[group_root ref_ports_0 $root $near_port $x $y {sinks ref}] getName]
    return $group_nets
}

# ------------------------------------------------------------------------------
# ring_clk
# ------------------------------------------------------------------------------
# The port is at the west end of the spine. One buffer carries the clock to
# the spine centre, where the trunk starts, and each tap drives its column's
# two lane ring_clk pins. The ring master node and the ring reset stages hang
# on a group root at the port, balanced with the lane ring registers.
proc build_ring_clock {} {
    set block [ord::get_db_block]
    set root [driver_net u_ring_clock_mux.u_select]
    set port_registers {}
    foreach bterm [$block getBTerms] {
        if {[string match ring_out* [$bterm getName]]} {
            lappend port_registers {*}[lmap inst [driving_registers [$bterm getNet]] {$inst getName}]
        }
    }
    set lane_pins [dict create]
    set others {}
    set ports {}
    foreach iterm [$root getITerms] {
        if {![$iterm isInputSignal]} continue
        set name [[$iterm getInst] getName]
        if {[regexp {^u_lane_([0-7])$} $name -> lane]} {
            dict set lane_pins $lane $iterm
        } elseif {$name in $port_registers} {
            lappend ports $iterm
        } else {
            lappend others $iterm
        }
    }

    lassign [[$block findInst u_ring_clock_mux.u_select] getLocation] x y
    set feed [trunk_cell ring_trunk_feed $::trunk_buffer $root [expr {($x + $::centre_x) / 2.0}] $::spine_y]
    set taps [build_trunk ring_trunk $feed]
    for {set column 0} {$column < 4} {incr column} {
        foreach lane [list $column [expr {7 - $column}]] {
            set pin [dict get $lane_pins $lane]
            $pin disconnect
            $pin connect [lindex $taps $column]
        }
    }

    # In shift every tree runs on scan_clk, whose mean arrival the lanes'
    # core_clk registers set, and the ring_out ports are timed against it.
    # Their registers are therefore clocked at that mean, which the 10 ns
    # ring_clk budgets take in functional operation.
    set nets [list [[group_root ring_ring_0 $root $others $x $y {lanes ring_clk}] getName]]
    if {[llength $ports]} {
        lappend nets [[group_root ring_ringports_0 $root $ports $x $y {lanes core_clk}] getName]
    }
    return $nets
}

# ------------------------------------------------------------------------------
# Before the tree
# ------------------------------------------------------------------------------
# SRAM clock pins are taken off before the tree is built, since the builder
# would give them a macro tree of their own.
proc before_clock_tree {} {
    set ::trunk_nets {}
    set ::groups [dict create]
    spine_geometry

    set ::sram_clock_pins [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "fakeram7_256x32"} continue
        if {![regexp {u_sram_(delay|snapshot)_([0-7])} [$inst getName] -> kind lane]} {
            error "SRAM [$inst getName] has no lane index"
        }
        set pin [$inst findITerm clk]
        dict lappend ::sram_clock_pins [expr {$lane < 4 ? $lane : 7 - $lane}] $pin
        $pin disconnect
    }

    set group_nets [concat [build_core_clock] [build_ref_clock] [build_ring_clock]]
    lappend ::cts_options -clk_nets $group_nets

    # Double spacing on every clock layer, at minimum width. Every routing
    # layer of the kit allows rectangles only, and the lane clock pins are
    # minimum-width M5 shapes: a double-width M4 or M5 wire that lands on
    # one makes a shape that is not a rectangle (top_route_6 stalled in
    # detailed routing on 222 M5 and 33 M4 Rect Only violations). Double
    # width on M6 and M7 breaks the kit's rule that a wire's width may not
    # be an even multiple of the minimum (M6.W.3 and M7.W.3: six markers on
    # the trunk in the sampled windows of signoff_7's top).
    create_ndr -name clock_trunk -spacing {M4:M7 *2}
    foreach net $::trunk_nets {
        assign_ndr -ndr clock_trunk -net $net
    }
    puts "clock: [dict size $::groups] register groups, [llength $::trunk_nets] trunk nets"
}

# ------------------------------------------------------------------------------
# Delay lines
# ------------------------------------------------------------------------------
# Arrival at the first loaded corner, midway between early and late. The
# pin properties arrival_max_rise and arrival_min_rise take the latest and
# earliest over every loaded corner, so their mean mixes SS and FF.
proc pin_arrival {iterm} {
    set pin [get_pins [$iterm getName]]
    set corner [lindex $::corners 0]
    sta::worst_slack_cmd max
    dict for {clock times} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] {
        if {[dict exists $times $corner]} {
            return [expr {[dict get $times $corner] * 1e12}]
        }
    }
    error "clock: no arrival at [$iterm getName] at $corner"
}

proc mean {values} {
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    return [expr {$sum / [llength $values]}]
}

# Sinks of a group root: every clock pin below it down to the registers.
proc group_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set output [$inst findITerm Y]
        if {[string match BUF* [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend sinks {*}[group_sinks [$output getNet]]
        } else {
            lappend sinks $iterm
        }
    }
    return $sinks
}

# The mean register arrival inside the lane, from the lane's own timing at
# the first loaded corner
proc lane_insertion {clock} {
    set file [string map {.lib .clock} [lane_liberty [lindex $::corners 0]]]
    set stream [open $file]
    set text [read $stream]
    close $stream
    if {![regexp -line "^$clock +(\[0-9.\]+)" $text -> time]} {
        error "clock: no mean arrival of $clock in $file"
    }
    return $time
}

# Legalizes the line buffers added since the last call and nothing else, so
# that the cells measured in earlier rounds keep their places.
proc legalize_new_line_buffers {} {
    set new [dict create]
    foreach inst $::line_new {
        dict set new [$inst getName] 1
    }
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set ::line_new {}
}

# Puts one line buffer between the tap and the head of the group's line.
proc lengthen {name} {
    set block [ord::get_db_block]
    set group [dict get $::groups $name]
    set line [dict get $group line]
    set head [expr {[llength $line] ? [lindex $line 0] : $name}]
    set head_inst [$block findInst $head]
    set index [llength $line]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::line_buffer] ${name}_line_$index]
    [$buffer findITerm A] connect [dict get $group tap]
    set net [odb::dbNet_create $block ${name}_line_${index}_net]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    [$head_inst findITerm A] disconnect
    [$head_inst findITerm A] connect $net
    lassign [$head_inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend ::line_new $buffer
    dict set ::groups $name line [linsert $line 0 [$buffer getName]]
}

proc shorten {name} {
    set block [ord::get_db_block]
    set group [dict get $::groups $name]
    set line [dict get $group line]
    set head [$block findInst [lindex $line 0]]
    set net [[$head findITerm Y] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect [dict get $group tap]
        }
    }
    odb::dbInst_destroy $head
    odb::dbNet_destroy $net
    dict set ::groups $name line [lrange $line 1 end]
}

# Group mean against its reference: the mean lane register of a clock over
# all eight lanes, or the mean of every sink of a clock at the top.
proc clock_sinks {net} {
    return [group_sinks [[[[ord::get_db_block] findInst $net] findITerm Y] getNet]]
}

proc group_offset {name} {
    set block [ord::get_db_block]
    set own [mean [lmap pin [clock_sinks $name] {pin_arrival $pin}]]
    lassign [dict get $::groups $name reference] kind clock
    if {$kind eq "lanes"} {
        set pins [lmap lane {0 1 2 3 4 5 6 7} {[$block findInst u_lane_$lane] findITerm $clock}]
        set reference [expr {[mean [lmap pin $pins {pin_arrival $pin}]] + [lane_insertion $clock]}]
    } else {
        set all {}
        dict for {other entry} $::groups {
            if {[string match ${clock}_* $other]} {
                lappend all {*}[lmap pin [clock_sinks $other] {pin_arrival $pin}]
            }
        }
        set reference [mean $all]
    }
    return [expr {$own - $reference}]
}

# ------------------------------------------------------------------------------
# Sink nets
# ------------------------------------------------------------------------------
# Sign-off holds every clock pin of a register, SRAM or lane to 60 ps of slew
# at TT. On signoff_6's routed top, 84 pins were over, up to 124 ps: the
# builder's leaves of the sparse register groups (txref port registers, ring
# registers, top registers of column 1) reached 50 to 120 um, the SRAM group
# roots drove four SRAMs over 65 um, the trunk taps the lane pins 56 um apart,
# and each rx clock mux its lane pin 140 um away. A net whose clock pins lie
# further apart than sink_net_reach drives them through a buffer for each
# sink_bucket square that holds some, put at their centre. All the net's
# clock pins take the same extra stage, and the delay lines balance the
# groups afterwards.
set sink_net_reach  30.0
set sink_bucket     20.0
set sink_buffer     BUFx12f_ASAP7_75t_L

proc split_wide_sink_nets {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set nets [dict create]
    foreach pin [get_pins -of_objects [all_registers] -filter "is_clock == 1"] {
        # The database keeps the escapes of bracketed names, which the
        # timer's names drop.
        set cell_name [get_full_name [get_cells -of_objects $pin]]
        set inst [$block findInst $cell_name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {[ \\[ ] \\]} $cell_name]]
        }
        set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [get_property $pin lib_pin_name]]}]
        if {$iterm eq "NULL"} {
            error "clock pin [get_full_name $pin] not found in the database"
        }
        if {[$iterm getNet] eq "NULL"} continue
        dict lappend nets [[$iterm getNet] getName] $iterm
    }
    if {![dict size $nets]} {
        error "no register clock pin found"
    }
    set count 0
    set split 0
    dict for {name sinks} $nets {
        set net [$block findNet $name]
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            lassign [iterm_centre $iterm] x y
            lappend xs $x
            lappend ys $y
        }
        set reach [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                          + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
        if {$reach <= $::sink_net_reach} continue
        set buckets [dict create]
        foreach iterm $sinks {
            lassign [iterm_centre $iterm] x y
            set key [expr {int($x / $dbu / $::sink_bucket)}],[expr {int($y / $dbu / $::sink_bucket)}]
            dict lappend buckets $key $iterm
        }
        dict for {key members} $buckets {
            set x 0.0
            set y 0.0
            foreach iterm $members {
                lassign [iterm_centre $iterm] pin_x pin_y
                set x [expr {$x + $pin_x / [llength $members]}]
                set y [expr {$y + $pin_y / [llength $members]}]
            }
            incr count
            set output [trunk_cell clock_sink_$count $::sink_buffer $net $x $y]
            set ::trunk_nets [lrange $::trunk_nets 0 end-1]
            foreach iterm $members {
                $iterm disconnect
                $iterm connect $output
            }
        }
        incr split
    }
    puts "clock: $split sink nets wider than $::sink_net_reach um, $count sink buffers"
}

# ------------------------------------------------------------------------------
# After the tree
# ------------------------------------------------------------------------------
proc after_clock_tree {} {
    set block [ord::get_db_block]

    # SRAM pins on a group root for each column, fed by a trunk of their own.
    # The SRAM lead is larger than one tap stage, and a group behind the
    # centre buffer could not reach it (-120 to -90 ps against -130 with
    # empty lines in top_cts_16), so the SRAM trunk starts at the clock mux's
    # output beside the core_clk trunk root. It has the core_clk trunk's
    # shape: a root at the spine centre and a branch buffer for each half, at
    # the branch points of the core_clk trunk, each feeding the group roots
    # of its two columns. Up to signoff_8 the root drove the four group roots
    # over one unbuffered net across the core (358 um, 75 ps of wire and
    # 276.6 ps of slew at SS on global route), which the balancing timed with
    # M5 wire values: the SRAM clock pins came 64 ps after the lane clock
    # pins there and 97 ps after them in the extracted routed top, and the
    # flat SRAM offset read -97.6 ps against -160 to -100 ps. With this
    # trunk on the same placement (top_sram_1), the SRAM clock pins came
    # 67.5 ps after the lane clock pins in placement estimates with the kit's
    # clock wire values and 67.7 ps on global route, against 95.9 and 68.8 ps
    # with the single net.
    set mux_net [[[$block findInst core_trunk_root] findITerm A] getNet]
    set sram_root [trunk_cell core_trunk_sram $::trunk_buffer $mux_net $::centre_x $::spine_y]
    set sram_branches {}
    foreach side {0 1} {
        lappend sram_branches [trunk_cell core_trunk_sram_branch_$side $::trunk_buffer $sram_root \
            [lindex $::branch_x $side] $::spine_y]
    }
    foreach net [list $sram_root {*}$sram_branches] {
        assign_ndr -ndr clock_trunk -net [$net getName]
    }
    dict for {column pins} $::sram_clock_pins {
        set x 0
        set y 0
        foreach pin $pins {
            lassign [iterm_centre $pin] pin_x pin_y
            set x [expr {$x + $pin_x / [llength $pins]}]
            set y [expr {$y + $pin_y / [llength $pins]}]
        }
        set name core_sram_$column
        set feed [lindex $sram_branches [expr {$column / 2}]]
        set output [trunk_cell $name $::sram_buffer $feed $x $y]
        foreach pin $pins {
            $pin connect $output
        }
        dict set ::groups $name [dict create tap $feed reference {lanes core_clk} \
            offset $::planned_offset(sram) line {}]
    }

    split_wide_sink_nets

    # Delay lines, set from the arrivals at the first loaded corner. Each
    # round adds or takes off as many buffers as the error needs, at the
    # delay per buffer last seen on that line.
    # Each line buffer is put down on its line's head, and the detailed
    # placer later spreads them apart. Balanced before that, the lines came
    # out slower than measured by the wires that legalization added, the
    # more the longer the line (the sym_strobe register 130 ps late at SS
    # on a 7-buffer line), so every round measures a legal placement. The
    # tree is legalized once, and each round then places only its new line
    # buffers: legalizing everything each round moved the trunk and the
    # earlier lines, and the lines did not settle (seven still changing in
    # the eighth round).
    set_propagated_clock [all_clocks]
    detailed_placement
    set ::line_new {}
    estimate_parasitics -placement
    set step [dict create]
    set last [dict create]
    dict for {name group} $::groups {
        if {[dict get $group offset] eq ""} continue
        dict set step $name 12.0
        dict set last $name [group_offset $name]
    }
    for {set round 0} {$round < $::balance_rounds} {incr round} {
        set changed 0
        dict for {name offset} $last {
            set group [dict get $::groups $name]
            set error [expr {$offset - [dict get $group offset]}]
            if {abs($error) <= $::offset_tolerance} continue
            set count [expr {max(1, round(abs($error) / [dict get $step $name]))}]
            set before [llength [dict get $group line]]
            for {set index 0} {$index < $count} {incr index} {
                if {$error < 0} {
                    lengthen $name
                } elseif {[llength [dict get $::groups $name line]]} {
                    shorten $name
                }
            }
            dict set moved $name [expr {[llength [dict get $::groups $name line]] - $before}]
            incr changed
        }
        puts "clock: delay line round $round, $changed lines changed"
        if {!$changed} break
        legalize_new_line_buffers
        estimate_parasitics -placement
        dict for {name offset} $last {
            set now [group_offset $name]
            if {[info exists moved] && [dict exists $moved $name] && [dict get $moved $name] != 0} {
                set measured [expr {($now - $offset) / [dict get $moved $name]}]
                if {$measured > 2.0} {
                    dict set step $name $measured
                }
            }
            dict set last $name $now
        }
        unset -nocomplain moved
    }

    estimate_parasitics -placement
    foreach clock {core_clk ring_clk} {
        set times [lmap lane {0 1 2 3 4 5 6 7} {pin_arrival [[$block findInst u_lane_$lane] findITerm $clock]}]
        puts [format "clock: %s lane pins %s ps, lane registers at %.1f ps" $clock \
            [join [lmap time $times {format %.1f $time}] " "] [expr {[mean $times] + [lane_insertion $clock]}]]
    }
    dict for {name group} $::groups {
        puts [format "clock: %-18s %2d line buffers, offset %7.1f ps, planned %4s" $name \
            [llength [dict get $group line]] [group_offset $name] [dict get $group offset]]
    }
}


# ------------------------------------------------------------------------------
# Repair buffers into the fences
# ------------------------------------------------------------------------------
source flow/agave_top/fences.tcl
