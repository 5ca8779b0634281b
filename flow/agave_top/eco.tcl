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
