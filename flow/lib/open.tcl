# ==============================================================================
# open.tcl  common start of every OpenROAD stage
# ==============================================================================

source flow/lib/kit.tcl
source flow/$::env(BLOCK)/setup.tcl

set build_dir   build/$design
set report_dir  $build_dir/reports
file mkdir $report_dir
set_thread_count $threads

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------
# Placement works at the setup corner alone. From the clock tree on, the
# stages load the slow and the fast corner together, so that timing repair
# sees setup at SS and hold at both ends.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "SS"}]
if {[llength $corners] > 1} {
    define_corners {*}$corners
}

# The kit's Liberty puts a few timing groups on output pins, which OpenSTA
# reports and ignores.
suppress_message STA 1212

# Reads a view for every loaded corner, with CORNER in the file name
# replaced by the corner's name.
proc read_corner_liberty {template} {
    foreach corner $::corners {
        set file [string map [list CORNER $corner] $template]
        if {[llength $::corners] > 1} {
            read_liberty -corner $corner $file
        } else {
            read_liberty $file
        }
    }
}

foreach vt [list $kit_vt_main $kit_vt_fast $kit_vt_named] {
    foreach file [kit_liberty CORNER $vt] {
        read_corner_liberty $file
    }
}

# ------------------------------------------------------------------------------
# Stage helpers
# ------------------------------------------------------------------------------
proc read_kit_lefs {} {
    read_lef $::kit_tech_lef
    foreach vt [list $::kit_vt_main $::kit_vt_fast $::kit_vt_named] {
        read_lef [kit_cell_lef $vt]
    }
}

proc apply_constraints {} {
    read_sdc $::sdc_func
    source $::kit_dir/setRC.tcl
    foreach pattern $::kit_dont_use {
        set_dont_use [get_lib_cells $pattern]
    }
    set_dont_use [get_lib_cells *_ASAP7_75t_R]
}

# From the clock tree on, scan_en is left free, so that the scan paths
# between flops get hold repair along with the functional ones. Sign-off
# holds it by case analysis in each mode.
proc flow_constraints {} {
    apply_constraints
    unset_case_analysis [get_ports scan_en]
}

# The port delays count from the register nearest the mean clock arrival,
# which the constraints choose when they are read. Read before the stage's
# parasitics stand, they chose it from arrivals without wires, and each stage
# of the top chose another register: the sym_strobe path met hold after the
# tree's repair (+16.2 ps at FF) and missed it by 33.1 ps once the same
# database was read again, so every stage added hold buffers to it (21 in
# all, and -176.3 ps of setup at global route). A block that sets
# constraints_follow_parasitics reads them again once its parasitics stand.
proc constraints_after_parasitics {{mode func}} {
    if {![info exists ::constraints_follow_parasitics] || !$::constraints_follow_parasitics} return
    read_sdc [set ::sdc_$mode]
    if {$mode eq "func"} {
        unset_case_analysis [get_ports scan_en]
    }
}

proc open_stage {name} {
    read_db $::build_dir/$name.odb
    apply_constraints
}

# repair_design passes over nets under case analysis, which would leave the
# scan_mode and scan_en nets and the gates behind them unbuffered. Both ports
# are released for the repair and then held low again, as the functional
# constraints hold them.
proc repair_with_scan_controls {} {
    estimate_parasitics -placement
    unset_case_analysis [get_ports {scan_mode scan_en}]
    repair_design
    set_case_analysis 0 [get_ports {scan_mode scan_en}]
}

proc save_stage {name} {
    write_db $::build_dir/$name.odb
}

# Cell count, area and SLVT share of the standard cells, and the utilization
# of the core by cells and taps together.
proc report_cells {file} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set total 0
    set fast 0
    set area 0.0
    set tap_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        switch [$master getType] {
            CORE {
                incr total
                if {[string match *_SL [$master getName]]} { incr fast }
                set area [expr {$area + $size}]
            }
            CORE_WELLTAP {
                set tap_area [expr {$tap_area + $size}]
            }
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

    set stream [open $file w]
    puts $stream [format "%-16s %10d" cells $total]
    puts $stream [format "%-16s %10.1f" cell_area_um2 $area]
    puts $stream [format "%-16s %10.1f" tap_area_um2 $tap_area]
    puts $stream [format "%-16s %10.1f" core_area_um2 $core_area]
    puts $stream [format "%-16s %10.1f" utilization_pct [expr {100.0 * ($area + $tap_area) / $core_area}]]
    puts $stream [format "%-16s %10d" slvt_cells $fast]
    puts $stream [format "%-16s %10.1f" slvt_pct [expr {$total ? 100.0 * $fast / $total : 0}]]
    close $stream
}

# Worst and total negative setup slack of each path group. Each search frees
# the paths of the one before, so a slack is read before the next search.
proc report_slack_by_group {file} {
    set stream [open $file w]
    puts $stream [format "%-12s %10s %12s %10s" group wns_ps tns_ps failing]
    foreach group [sta::path_group_names] {
        set worst [find_timing_paths -path_group [list $group] -group_path_count 1]
        if {![llength $worst]} continue
        set worst_slack [get_property [lindex $worst 0] slack]
        set total 0.0
        set count 0
        foreach path [find_timing_paths -path_group [list $group] -slack_max 0 \
                          -group_path_count 1000000 -endpoint_path_count 1] {
            set total [expr {$total + [get_property $path slack]}]
            incr count
        }
        puts $stream [format "%-12s %10.1f %12.1f %10d" [string map {" " _} $group] \
            $worst_slack $total $count]
    }
    close $stream
}
