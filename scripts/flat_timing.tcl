# ==============================================================================
# flat_timing.tcl  flat slack and clock arrivals across the levels
# ==============================================================================

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set design [setting DESIGN agave_top]
set mode   [setting MODE func]
set corner [setting CORNER SS]
set level  [expr {$design eq "agave_top" ? "flat" : "lane"}]

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------
set slack_min            0.0
set lane_insertion_max   350.0
set root_insertion_max   600.0
set lane_skew_max        80.0
set level_skew_max       100.0

# Planned core_clk offsets against the mean lane register, at SS. The window
# of each is the 30 ps that the top registers are held to. The output bank and
# the other top registers keep their window at every corner, the SRAM and
# launch groups only at SS, since their offsets shrink with the tree delays.
array set planned_offset {sram -130.0  bank 0.0  launch 15.0  top 0.0}
set offset_window        30.0
set every_corner_groups  {bank top}

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------
set figures {}
set failed  0

proc figure {key value target passed} {
    if {!$passed} { incr ::failed }
    lappend ::figures [format "%-40s %14s %-12s %s" "${::level}_${::mode}_${::corner}_$key" $value $target \
                           [expr {$passed ? "PASS" : "FAIL"}]]
}

proc judge_max {key value limit} {
    figure $key [format %.1f $value] "<=[format %g $limit]" [expr {$value <= $limit}]
}

proc judge_min {key value limit} {
    figure $key [format %.1f $value] ">=[format %g $limit]" [expr {$value >= $limit}]
}

proc judge_window {key value centre width} {
    set low  [expr {$centre - $width}]
    set high [expr {$centre + $width}]
    figure $key [format %.1f $value] "[format %g $low]..[format %g $high]" \
        [expr {$value >= $low && $value <= $high}]
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
set top_netlist  [setting TOP_NETLIST  build/signoff/agave_top/layout/final.v]
set lane_netlist [setting LANE_NETLIST build/signoff/agave_lane/layout/final.v]
set top_spef     [setting TOP_SPEF     build/signoff/agave_top/parasitics/$corner.spef]
set lane_spef    [setting LANE_SPEF    build/signoff/agave_lane/parasitics/$corner.spef]
set sdc          [setting SDC          constraints/${design}_$mode.sdc]
set output       [setting OUTPUT       build/checks/$level/${mode}_$corner.txt]
set report       [setting REPORT       [file rootname $output].rpt]

set lanes {0 1 2 3 4 5 6 7}

if {$design ni {agave_top agave_lane}} { error "DESIGN must be agave_top or agave_lane, not $design" }
if {$mode ni {func shift}} { error "MODE must be func or shift, not $mode" }
if {$corner ni {SS TT FF}} { error "CORNER must be SS, TT or FF, not $corner" }

set needed [list $lane_netlist $sdc]
if {$design eq "agave_top"} { lappend needed $top_netlist }

# PARASITICS=none times the netlists with no wire load, so the run can be
# tried before routing, and its parasitics figure then fails.
set parasitics [setting PARASITICS spef]
if {$parasitics eq "spef"} {
    lappend needed $lane_spef
    if {$design eq "agave_top"} { lappend needed $top_spef }
} elseif {$parasitics ne "none"} {
    error "PARASITICS must be spef or none, not $parasitics"
}

foreach file $needed {
    if {![file readable $file]} { error "missing input $file" }
}

# ------------------------------------------------------------------------------
# Liberty at one corner
# ------------------------------------------------------------------------------
# The kit's clock gate conditions its CLK to GCLK arcs on SE, and with SE
# held at 1 OpenSTA passes no rising edge through it, so every flop behind a
# clock gate goes unclocked in shift. The run-time copy without that
# condition is read instead, as the shift hold repair and the ECO read it.
if {![info exists ::env(KIT_LIBS)] || $::env(KIT_LIBS) eq ""} { set ::env(KIT_LIBS) build/kit/lib_eco }
source flow/lib/kit.tcl
suppress_msg 1212

foreach vt [list $kit_vt_main $kit_vt_fast $kit_vt_named] {
    foreach file [kit_liberty $corner $vt] {
        if {![file readable $file]} { error "missing Liberty $file, run make to unpack the kit" }
        read_liberty $file
    }
}

# The SRAM has a typical view only, which every corner reads. Its 10 % derate
# is set on the cell by the constraints.
read_liberty $kit_dir/lib/NLDM/fakeram7_256x32.lib

# Units follow the first Liberty read, and every target below is in ps.
if {abs([sta::time_sta_ui 1e-12] - 1.0) > 1e-6} { error "time unit is not 1 ps" }

# ------------------------------------------------------------------------------
# Netlists and parasitics
# ------------------------------------------------------------------------------
# The lane netlist is read last, so that its module replaces any empty
# agave_lane that the top netlist declares.
if {$design eq "agave_top"} {
    read_verilog $top_netlist
}
read_verilog $lane_netlist
link_design $design

if {$design eq "agave_top"} {
    foreach lane $lanes {
        if {[llength [get_cells -quiet u_lane_$lane]] != 1} { error "u_lane_$lane is missing from $top_netlist" }
        if {![llength [get_cells -quiet u_lane_$lane/*]]} { error "u_lane_$lane holds no cells from $lane_netlist" }
    }
}

if {$parasitics eq "spef"} {
    if {$design eq "agave_top"} {
        read_spef $top_spef
        foreach lane $lanes {
            read_spef -path u_lane_$lane $lane_spef
        }
    } else {
        read_spef $lane_spef
    }
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# The constraints take port budgets from the propagated tree once this is set.
set clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# The top constraints time each lane by its model, so they bound none of the
# rx FIFO crossings inside the lanes, nor the scan hop from a lane's rx_clk
# lockup latch to its ring_clk flops. Flat timing gives every copy the bounds
# of the lane's own functional constraints: one core_clk period, with no hold
# check.
if {$design eq "agave_top" && $mode eq "func"} {
    set period [get_property [get_clocks core_clk] period]
    foreach lane $lanes {
        set_max_delay $period -ignore_clock_latency -from [get_clocks rx_clk_$lane] -to [get_clocks core_clk]
        set_max_delay $period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk_$lane]
        set_false_path -hold -from [get_clocks rx_clk_$lane] -to [get_clocks core_clk]
        set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk_$lane]
        set_max_delay $period -ignore_clock_latency -from [get_clocks rx_clk_$lane] -to [get_clocks ring_clk]
        set_false_path -hold -from [get_clocks rx_clk_$lane] -to [get_clocks ring_clk]
    }
}

# ------------------------------------------------------------------------------
# Parasitic annotation
# ------------------------------------------------------------------------------
# A driver whose net has no load (unused SRAM read bits) carries no
# parasitics, so only drivers with a load are counted.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] "\n"]

set section ""
set missing {}
foreach line $annotation {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
        set section $kind
        set expected($kind) $count
        set listed($kind) 0
    } elseif {[regexp {^ (\S+)$} $line -> name] && $section ne ""} {
        incr listed($section)
        set pin [get_pins -quiet $name]
        set reached 2
        if {[llength $pin] == 1} { set reached [llength [get_fanout -from $pin -flat -pin_levels 1]] }
        if {$reached > 1} { lappend missing "$section $name" }
    } elseif {[regexp {^  \S+$} $line] || [string trim $line] eq ""} {
        continue
    } else {
        error "unread line in the parasitic annotation report: $line"
    }
}
foreach kind {unannotated "partially unannotated"} {
    if {![info exists expected($kind)] || $expected($kind) != $listed($kind)} {
        error "parasitic annotation report does not list its $kind drivers"
    }
}

if {$parasitics eq "none"} {
    figure unannotated_drivers none 0 0
} else {
    figure unannotated_drivers [llength $missing] 0 [expr {![llength $missing]}]
}

file mkdir [file dirname $report]
set stream [open $report w]
puts $stream "$design $mode $corner"
if {[llength $missing]} {
    puts $stream "\nDrivers without parasitics\n"
    puts $stream [join [lrange $missing 0 49] "\n"]
}
close $stream

# ------------------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------------------
# The lane alone is timed by sign-off, so slack is judged here only flat.
# Setup is signed off at SS, hold at every corner.
proc slack_figure {key value} {
    if {abs($value) > 1e20} {
        figure $key none ">=0" 0
    } else {
        judge_min $key $value $::slack_min
    }
}

if {$design eq "agave_top"} {
    if {$corner eq "SS"} {
        slack_figure setup_wns_ps [worst_slack -max]
        slack_figure setup_tns_ps [total_negative_slack -max]
        report_checks -path_delay max -group_path_count 3 -fields {slew cap input_pins} -digits 1 >> $report
        report_checks -path_delay max -group_path_count 50 -format end -digits 1 >> $report
    } else {
        set stream [open $report a]
        puts $stream [format "\nSetup at %s, not signed off: worst %.1f ps, total %.1f ps" \
                          $corner [worst_slack -max] [total_negative_slack -max]]
        close $stream
    }
    slack_figure hold_wns_ps [worst_slack -min]
    slack_figure hold_tns_ps [total_negative_slack -min]
    report_checks -path_delay min -group_path_count 3 -fields {slew cap input_pins} -digits 1 >> $report
    report_checks -path_delay min -group_path_count 50 -format end -digits 1 >> $report
}

# ------------------------------------------------------------------------------
# Endpoints
# ------------------------------------------------------------------------------
# The worst slack passes over an endpoint that nothing times, so every
# endpoint is classed. An endpoint of a register, latch, clock gate or SRAM
# whose capture clock does not arrive is untimed and fails, as does every
# such clock pin and any output or register that check_setup names. An
# endpoint without a slack whose capture clock arrives is cut, either by an
# exception or because every path to it starts at a cut port.
proc finite {value} {
    return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

proc arrives {pin} {
    foreach edge {rise fall} {
        if {[finite [get_property $pin arrival_max_$edge]]} { return 1 }
    }
    return 0
}

# The stock clock gate with SE held passes the falling edge alone, so a clock
# pin counts as clocked only where both edges arrive.
proc clocked {pin} {
    foreach edge {rise fall} {
        if {![finite [get_property $pin arrival_max_$edge]]} { return 0 }
    }
    return 1
}

proc register_cell {pin_name} {
    return [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
}

proc limited_list {title names} {
    if {![llength $names]} { return "" }
    set text "\n$title ([llength $names])\n\n"
    append text [join [lrange [lsort $names] 0 49] "\n"]
    if {[llength $names] > 50} { append text "\n..." }
    return "$text\n"
}

# Capture clock pins by instance
set capture_clocked [dict create]
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
set macros [get_cells -quiet -hierarchical -filter "ref_name == fakeram7_256x32"]
set clock_pins [concat [all_registers -clock_pins] \
                    [get_pins -quiet -of_objects $gates -filter "lib_pin_name == CLK"] \
                    [get_pins -quiet -of_objects $macros -filter "name == clk"]]
set unclocked {}
foreach pin $clock_pins {
    set name [get_full_name $pin]
    set instance [register_cell $name]
    set clocked [clocked $pin]
    if {!$clocked} { lappend unclocked $name }
    if {![dict exists $capture_clocked $instance] || !$clocked} { dict set capture_clocked $instance $clocked }
}
if {![dict size $capture_clocked]} { error "no register clock pin found" }

# Classes of every endpoint. Pins of other cells end paths only where
# case analysis blocks their arcs or where an output drives nothing
# (clock tree dummy loads, unread SRAM bits).
array set class_count {timed 0 hold 0 setup 0 constant 0 cut 0 unreached 0 blocked 0 unloaded 0 untimed 0}
set total 0
set untimed {}
foreach pin [sta::endpoints] {
    incr total
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
        incr class_count(constant)
        continue
    }
    set hold  [finite [get_property $pin slack_min]]
    set setup [finite [get_property $pin slack_max]]
    if {$hold}  { incr class_count(hold) }
    if {$setup} { incr class_count(setup) }
    if {$hold || $setup} {
        incr class_count(timed)
        continue
    }
    set name [get_full_name $pin]
    set instance [register_cell $name]
    if {[get_property $pin is_port]} {
        set class [expr {[arrives $pin] ? "cut" : "unreached"}]
    } elseif {[get_property $pin direction] eq "output"} {
        set class unloaded
    } elseif {![dict exists $capture_clocked $instance]} {
        set class blocked
    } elseif {![dict get $capture_clocked $instance]} {
        set class untimed
        lappend untimed $name
    } else {
        set class [expr {[arrives $pin] ? "cut" : "unreached"}]
    }
    incr class_count($class)
}
if {$total != [sta::endpoint_count]} { error "endpoint list holds $total of [sta::endpoint_count] endpoints" }

# A path that starts at an unclocked register reaches no endpoint, so the
# register is checked at its clock pin above. check_setup adds registers
# without a clock and outputs without a delay. Its inputs without a delay
# are left out, because the reset ports are bounded by set_max_delay alone
# and each mode leaves the other mode's clock ports free. The top's ports are
# checked by sign-off.
set warnings {}
foreach warning [sta::check_timing_cmd 0 1 0 1 0 0 0] {
    lappend warnings [lindex $warning 0]
    foreach object [lrange $warning 1 end] {
        lappend warnings "  [expr {[sta::is_object $object] ? [get_full_name $object] : $object}]"
    }
}

figure untimed_endpoints [llength $untimed] 0 [expr {![llength $untimed]}]
figure unclocked_clock_pins [llength $unclocked] 0 [expr {![llength $unclocked]}]
figure check_setup_warnings [llength [lsearch -all -inline -not $warnings "  *"]] 0 [expr {![llength $warnings]}]
figure hold_endpoints $class_count(hold) ">0" [expr {$class_count(hold) > 0}]
if {$corner eq "SS"} {
    figure setup_endpoints $class_count(setup) ">0" [expr {$class_count(setup) > 0}]
}

set stream [open $report a]
puts $stream "\nEndpoints, $design $mode $corner\n"
foreach {label count} [list \
        "all"                           $total \
        "timed"                         $class_count(timed) \
        "  with a hold slack"           $class_count(hold) \
        "  with a setup slack"          $class_count(setup) \
        "cut, data arrives"             $class_count(cut) \
        "cut, no data arrives"          $class_count(unreached) \
        "constant"                      $class_count(constant) \
        "other cells, arcs blocked"     $class_count(blocked) \
        "other cells, unloaded outputs" $class_count(unloaded) \
        "untimed"                       $class_count(untimed) \
        "unclocked clock pins"          [llength $unclocked]] {
    puts $stream [format "%-32s %8d" $label $count]
}
puts -nonewline $stream [limited_list "Untimed endpoints" $untimed]
puts -nonewline $stream [limited_list "Clock pins without both clock edges" $unclocked]
if {[llength $warnings]} {
    puts $stream "\ncheck_setup\n"
    puts $stream [join [lrange $warnings 0 99] "\n"]
}
close $stream

# ------------------------------------------------------------------------------
# Clock arrivals
# ------------------------------------------------------------------------------
# A register's arrival is the mean of its early and late arrival, so the
# 5 % derate cancels. Falling-edge registers (lockup latches) are counted
# from the falling edge at half the period, since no clock has a waveform of
# its own.
proc arrivals {clock} {
    set half [expr {[get_property [get_clocks $clock] period] / 2.0}]
    set found {}
    foreach {edge pins} [list rise [all_registers -clock_pins -rise_clock $clock] \
                              fall [all_registers -clock_pins -fall_clock $clock]] {
        set start [expr {$edge eq "rise" ? 0.0 : $half}]
        foreach pin $pins {
            set late  [get_property $pin arrival_max_$edge]
            set early [get_property $pin arrival_min_$edge]
            dict set found [get_full_name $pin] [expr {($late + $early) / 2.0 - $start}]
        }
    }
    return $found
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc pin_arrival {pin} {
    return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
}

# Insertion counts from the root of a tree, the earliest load on the net of
# its clock pin, so a port's driving cell is left out.
proc root_arrival {net} {
    set times {}
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] eq "input"} { lappend times [pin_arrival $pin] }
    }
    if {![llength $times]} { error "no load on clock net [get_full_name $net]" }
    return [tcl::mathfunc::min {*}$times]
}

proc port_root {port} {
    return [root_arrival [get_nets $port]]
}

proc lane_root {lane port} {
    return [root_arrival [get_nets u_lane_$lane/$port]]
}

set table {}
proc row {args} {
    lappend ::table [format "%-28s %8s %8s %8s %8s %6s" {*}$args]
}

proc group_row {name times reference} {
    row $name [format %.1f [expr {[mean $times] - $reference}]] \
        [format %.1f [expr {[tcl::mathfunc::min {*}$times] - $reference}]] \
        [format %.1f [expr {[tcl::mathfunc::max {*}$times] - $reference}]] \
        [format %.1f [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]] \
        [llength $times]
}

if {$mode eq "func" && $design eq "agave_lane"} {
    row clock mean min max skew sinks
    foreach clock {core_clk rx_clk} {
        set times [dict values [arrivals $clock]]
        if {![llength $times]} { error "$clock reaches no register" }
        set root [port_root $clock]
        set insertion [expr {[tcl::mathfunc::max {*}$times] - $root}]
        set skew [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
        judge_max ${clock}_insertion_ps $insertion $lane_insertion_max
        judge_max ${clock}_skew_ps $skew $lane_skew_max
        group_row $clock $times $root
    }
}

if {$mode eq "func" && $design eq "agave_top"} {
    set core [arrivals core_clk]
    set root [port_root core_clk]

    # SRAM clock pins
    set sram_cells [get_cells -hierarchical -filter "ref_name == fakeram7_256x32"]
    if {[llength $sram_cells] != 16} { error "[llength $sram_cells] SRAM macros found, 16 expected" }
    set sram {}
    foreach pin [get_pins -of_objects $sram_cells -filter "name == clk"] {
        set name [get_full_name $pin]
        if {![dict exists $core $name]} { error "$name is not reached by core_clk" }
        lappend sram [dict get $core $name]
        dict unset core $name
    }

    # Output bank: the registers behind the cleaned-sample ports
    array set group_of {}
    foreach cell [get_fanin -to [get_ports out?_*] -flat -startpoints_only -only_cells] {
        set group_of([get_full_name $cell]) bank
    }

    # Launch registers: top registers behind the drivers of lane input pins
    set drivers {}
    foreach lane $lanes {
        foreach pin [get_pins u_lane_$lane/* -filter "direction == input"] {
            if {[get_name $pin] in {core_clk rx_clk ring_clk}} continue
            foreach other [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]] {
                if {[get_property $other direction] eq "output" && ![get_property $other is_hierarchical]} {
                    lappend drivers $other
                }
            }
        }
    }
    foreach cell [get_fanin -to $drivers -flat -startpoints_only -only_cells] {
        set name [get_full_name $cell]
        if {![string match u_lane_* $name] && ![info exists group_of($name)]} { set group_of($name) launch }
    }

    # Lane and top registers
    foreach lane $lanes { set lane_times($lane) {} }
    foreach group {bank launch top} { set group_times($group) {} }
    dict for {pin time} $core {
        set cell [register_cell $pin]
        if {[regexp {^u_lane_(\d+)/} $pin -> lane]} {
            lappend lane_times($lane) $time
        } elseif {[info exists group_of($cell)]} {
            lappend group_times($group_of($cell)) $time
            dict incr members($group_of($cell)) [regsub -all {\\?\[[0-9]+\\?\]} [regsub {\$_.*$} $cell {}] {}]
        } else {
            lappend group_times(top) $time
        }
    }
    foreach group {bank launch top} {
        if {![llength $group_times($group)]} { error "no core_clk register in the $group group" }
    }

    # Register names of the bank and launch groups, without bit indices
    foreach group {bank launch} {
        lappend members_table "$group:"
        dict for {base count} [lsort -stride 2 $members($group)] {
            lappend members_table [format "    %-52s %5d" $base $count]
        }
    }

    # Insertion and skew inside each lane copy
    row "core_clk group" mean min max skew sinks
    set lane_all {}
    set lane_insertion 0.0
    set lane_skew 0.0
    foreach lane $lanes {
        set times $lane_times($lane)
        if {![llength $times]} { error "no core_clk register in u_lane_$lane" }
        lappend lane_all {*}$times
        set lane_insertion [expr {max($lane_insertion, [tcl::mathfunc::max {*}$times] - [lane_root $lane core_clk])}]
        set lane_skew [expr {max($lane_skew, [tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times])}]
        group_row "u_lane_$lane" $times $root
    }
    judge_max lane_core_clk_insertion_ps $lane_insertion $lane_insertion_max
    judge_max lane_core_clk_skew_ps $lane_skew $lane_skew_max

    # Insertion from the top root and skew across the levels
    set every [concat $lane_all $group_times(bank) $group_times(launch) $group_times(top)]
    judge_max root_core_clk_insertion_ps [expr {[tcl::mathfunc::max {*}$every {*}$sram] - $root}] $root_insertion_max
    judge_max level_core_clk_skew_ps \
        [expr {[tcl::mathfunc::max {*}$every] - [tcl::mathfunc::min {*}$every]}] $level_skew_max

    # Register groups against the mean lane register
    set reference [mean $lane_all]
    row "offset to lane mean" mean min max spread sinks
    group_row lanes $lane_all $reference
    foreach group {sram bank launch top} {
        set times [expr {$group eq "sram" ? $sram : $group_times($group)}]
        group_row $group $times $reference
        set offset [expr {[mean $times] - $reference}]
        if {$group in $every_corner_groups || $corner eq "SS"} {
            judge_window ${group}_offset_ps $offset $planned_offset($group) $offset_window
        }
    }

    # rx_clk_K inside lane K
    row "rx_clk group" mean min max skew sinks
    set rx_insertion 0.0
    set rx_skew 0.0
    foreach lane $lanes {
        set times [lmap {pin time} [arrivals rx_clk_$lane] {
            if {![string match u_lane_$lane/* $pin]} continue
            set time
        }]
        if {![llength $times]} { error "rx_clk_$lane reaches no register in u_lane_$lane" }
        set rx_insertion [expr {max($rx_insertion, [tcl::mathfunc::max {*}$times] - [lane_root $lane rx_clk])}]
        set rx_skew [expr {max($rx_skew, [tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times])}]
        group_row "u_lane_$lane" $times [port_root rx_clk_$lane]
    }
    judge_max lane_rx_clk_insertion_ps $rx_insertion $lane_insertion_max
    judge_max lane_rx_clk_skew_ps $rx_skew $lane_skew_max
}

# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------
if {[llength $table]} {
    set stream [open $report a]
    puts $stream "\nClock arrivals in ps, $design $mode $corner\n"
    puts $stream [join $table "\n"]
    if {[info exists members_table]} {
        puts $stream "\nRegister groups found by their connections\n"
        puts $stream [join $members_table "\n"]
    }
    close $stream
}

file mkdir [file dirname $output]
set stream [open $output.partial w]
puts $stream [join $figures "\n"]
close $stream
file rename -force $output.partial $output

puts [join $figures "\n"]
exit [expr {$failed ? 1 : 0}]
