# ==============================================================================
# lane_views.tcl  agave_lane abstract and timing view
# ==============================================================================

source flow/lib/kit.tcl
source flow/agave_top/setup.tcl

set corner   $::env(CORNER)
set database $::env(LANE_DATABASE)
file mkdir $lane_views

# ------------------------------------------------------------------------------
# Lane database at one corner
# ------------------------------------------------------------------------------
# Each corner is written in a session of its own, because with several
# corners loaded every view takes the slow clock-to-output.
foreach vt [list $kit_vt_main $kit_vt_fast $kit_vt_named] {
    foreach lib [kit_liberty $corner $vt] {
        read_liberty $lib
    }
}
read_db $database

# The model is written from a copy of the lane constraints without
# set_driving_cell. A driving cell on the clock ports would add its delay to
# every arc and hide hold at the top.
set source [open constraints/agave_lane_func.sdc]
set lines [split [read $source] "\n"]
close $source
set copy $lane_views/agave_lane_views.sdc
set stream [open $copy w]
# The functional constraints cut the scan port paths, which would leave the
# view without the arcs that shift timing at the top needs, so the cuts are
# dropped from the copy too.
foreach line $lines {
    set line [string trim $line]
    if {[string match set_driving_cell* $line]} continue
    if {[regexp {^set_false_path -(from|to) \[get_ports \{scan_} $line]} continue
    puts $stream $line
}
close $stream

read_sdc $copy
source $kit_dir/setRC.tcl
# A routed lane is timed from its extracted parasitics, a placed one from
# placement estimates.
if {[info exists ::env(LANE_SPEF)]} {
    read_spef $::env(LANE_SPEF)
} else {
    estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------
write_timing_model -library_name agave_lane_$corner -cell_name agave_lane [lane_liberty $corner]

# The top takes the model's clock tree path off every output arc while its
# clocks are ideal. On a lane without a clock tree that path is the delay of
# unbuffered clock gate nets (over 900 ps on core_clk), which the arcs, timed
# with ideal clocks, never included. It is set to zero on such a lane, so the
# top reads the lane with ideal clocks like its own registers. A clock port
# that drives anything but a buffer marks a lane without a tree.
set tree_built 1
foreach port {core_clk rx_clk ring_clk} {
    foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
        if {![regexp {^(BUF|CLKBUF|INV)} [[[$iterm getInst] getMaster] getName]]} { set tree_built 0 }
    }
}
if {!$tree_built} {
    set stream [open [lane_liberty $corner]]
    set lines [split [read $stream] "\n"]
    close $stream
    set pending 0
    set stream [open [lane_liberty $corner] w]
    foreach line $lines {
        if {[regexp {timing_type : (min|max)_clock_tree_path;} $line]} {
            set pending 2
        } elseif {$pending && [regsub {values\("[^"]*"\)} $line {values("0.00000")} line]} {
            incr pending -1
        }
        puts $stream $line
    }
    close $stream
}

# The occupied layers M1 to M5 are blocked over the whole lane, so top
# signals cross it on M6 and M7 only.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $lane_lef
}
