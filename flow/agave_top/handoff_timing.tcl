# ==============================================================================
# handoff_timing.tcl  time a hand-off netlist with its parasitics
# ==============================================================================

source flow/lib/kit.tcl

set level     $::env(LEVEL)
set netlist   $::env(NETLIST)
set spef      $::env(SPEF)
set sdc       $::env(SDC)
set figures   $::env(FIGURES)
set tolerance $::env(TOLERANCE_PS)
set mode      $::env(MODE)
set corner    SS

set passed 0
set failed 0

proc judge {name ok detail} {
    if {$ok} {
        incr ::passed
        puts "PASS $name: $detail"
    } else {
        incr ::failed
        puts "FAIL $name: $detail"
    }
}

proc finish {} {
    puts "timing $::level $::mode: $::passed passed, $::failed failed"
    exit [expr {$::failed || !$::passed ? 1 : 0}]
}

foreach file [list $netlist $spef $sdc $figures] {
    if {![file readable $file]} {
        judge inputs 0 "missing $file"
        finish
    }
}

# ------------------------------------------------------------------------------
# Views at SS
# ------------------------------------------------------------------------------
foreach vt [list $kit_vt_main $kit_vt_fast $kit_vt_named] {
    foreach lib [kit_liberty $corner $vt] {
        read_liberty $lib
    }
}
if {[info exists ::env(BLOCK_LIBERTY)]} {
    foreach lib $::env(BLOCK_LIBERTY) {
        read_liberty $lib
    }
}

if {[catch {read_verilog $netlist; link_design $level} message]} {
    judge netlist/link 0 "$netlist: $message"
    finish
}

# Fill, decap and tap cells have no timing view and stay black boxes. Any
# other unresolved cell is a fault of the netlist.
set resolved [dict create]
set unresolved {}
set physical 0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {![dict exists $resolved $master]} {
        dict set resolved $master [llength [get_lib_cells -quiet */$master]]
    }
    if {[dict get $resolved $master]} continue
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
        incr physical
    } else {
        lappend unresolved "[get_full_name $cell] ($master)"
    }
}
judge netlist/cells [expr {![llength $unresolved]}] \
    "[llength [get_cells *]] instances, $physical physical only, [llength $unresolved] without a view [lrange $unresolved 0 4]"

set ::clock_tree_built 1
# The parasitics are read ahead of the constraints, whose port budgets count
# from the register nearest the mean clock arrival as it stands when they are
# read: read first, the lane constraints of signoff_7 chose it from arrivals
# without wires, and the lane's setup read 7.95 ps under sign-off's figure.
if {[catch {read_spef $spef} message]} {
    judge spef/read 0 "$spef: $message"
    finish
}

if {[catch {read_sdc $sdc} message]} {
    judge sdc/read 0 "$sdc: $message"
    finish
}
# The tree builder's dummy loads (clkload*) drive no wire, so a driver
# without parasitics counts only where its net has a load.
set annotation [sta::with_output_to_variable text { report_parasitic_annotation -report_unannotated }]
if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
    judge spef/annotated 0 "no annotation summary from report_parasitic_annotation"
    finish
}
set section [lindex [regexp -inline {unannotated drivers\.\s*\n(.*?)Found} $text] 1]
set loaded {}
set open 0
foreach name [regexp -all -inline {\S+} $section] {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        set pin [get_ports -quiet $name]
    }
    set net [get_nets -quiet -of_objects $pin]
    set loads 0
    if {[llength $net]} {
        foreach other [get_pins -quiet -of_objects $net] {
            if {[get_property $other direction] eq "input"} { incr loads }
        }
    }
    if {$loads} { lappend loaded $name } else { incr open }
}
judge spef/annotated [expr {![llength $loaded] && [llength [regexp -all -inline {\S+} $section]] == $count}] \
    "$count drivers without parasitics, $open of them with no load, [llength $loaded] loaded [lrange $loaded 0 4]"

# ------------------------------------------------------------------------------
# Slack at SS
# ------------------------------------------------------------------------------
set worst [sta::worst_slack -max]
set worst_hold [sta::worst_slack -min]
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1
puts [format "NOTE slack/$mode: worst setup %.2f ps, worst hold %.2f ps at SS" $worst $worst_hold]
foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock pin
    set arrival [expr {([get_property $::clock_arrival::chosen($key) arrival_min_rise]
                        + [get_property $::clock_arrival::chosen($key) arrival_max_rise]) / 2}]
    puts [format "NOTE reference/%s: port budgets count from %s, %.1f ps at SS" $clock $pin $arrival]
}

# The sign-off records one setup figure per level, which is the functional
# one at SS, since every shift path has a 10 ns period.
if {$mode ne "func"} {
    judge setup/timed [expr {$worst < 1e6}] [format "worst setup slack %.2f ps in $mode at SS" $worst]
    finish
}

set recorded ""
set stream [open $figures]
foreach line [split [read $stream] "\n"] {
    lassign [split $line ,] name figure value
    if {$name eq $level && $figure eq "setup_slack_ns"} { set recorded [expr {1000.0 * $value}] }
}
close $stream

if {$recorded eq ""} {
    judge setup/signoff 0 "no setup_slack_ns of $level in $figures"
} else {
    set difference [expr {$worst - $recorded}]
    judge setup/signoff [expr {abs($difference) <= $tolerance}] \
        [format "worst setup slack %.2f ps func SS, sign-off %.2f ps, difference %+.2f ps, tolerance %s ps" \
             $worst $recorded $difference $tolerance]
}

finish
