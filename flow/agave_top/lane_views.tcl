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
# dropped from the copy too, the hold cuts as well: with those kept, the
# views of signoff_6 had no hold arc on scan_in, the top could not see the
# hold of its scan inputs into lane 0, and flat timing found them 40 to
# 46 ps short in shift.
foreach line $lines {
    set line [string trim $line]
    if {[string match set_driving_cell* $line]} continue
    if {[regexp {^set_false_path (-hold |-setup )?-(from|to) \[get_ports \{scan_} $line]} continue
    puts $stream $line
}
close $stream

# A clock port that drives anything but a buffer marks a lane without a
# tree. A lane with its tree is timed with propagated clocks, so that every
# arc of the view carries the lane's own insertion delay. The top's timer
# does not add the view's clock tree path to the arcs, and a view written
# with ideal clocks put the lane registers at the lane clock pin, 190 ps
# ahead of where they are at SS.
set tree_built 1
foreach port {core_clk rx_clk ring_clk} {
    foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
        if {![regexp {^(BUF|CLKBUF|INV)} [[[$iterm getInst] getMaster] getName]]} { set tree_built 0 }
    }
}
set ::clock_tree_built $tree_built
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

# On a lane without a tree the view's clock tree path is the delay of
# unbuffered clock gate nets (over 900 ps on core_clk), which the arcs, timed
# with ideal clocks, never included. It is set to zero there, so that the top
# reads such a lane with ideal clocks like its own registers.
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

# The mean arrival of each clock at the lane's registers, which the top's
# delay lines balance against. The view's minimum and maximum clock tree
# paths bound it, but their midpoint lies 5 to 12 ps off the mean.
if {$tree_built} {
    set stream [open $lane_views/agave_lane_$corner.clock w]
    foreach clock {core_clk rx_clk ring_clk} {
        set sum 0.0
        set count 0
        foreach pin [all_registers -clock $clock -clock_pins] {
            set sum [expr {$sum + ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
            incr count
        }
        puts $stream [format "%-10s %8.2f %6d" $clock [expr {$sum / $count}] $count]
    }
    close $stream
}

# The occupied layers M1 to M5 are blocked over the whole lane, so top
# signals cross it on M6 and M7 only.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $lane_lef
}
