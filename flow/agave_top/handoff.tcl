# ==============================================================================
# handoff.tcl  agave_top abstract, timing view and clock arrivals
# ==============================================================================

source flow/lib/kit.tcl
source flow/agave_top/setup.tcl

set corner   $::env(CORNER)
set handoff  $::env(HANDOFF)
file mkdir $handoff $handoff/reports

# ------------------------------------------------------------------------------
# Routed top at one corner
# ------------------------------------------------------------------------------
# One corner per session, because with several corners loaded every view
# takes the slow clock-to-output.
foreach vt [list $kit_vt_main $kit_vt_fast $kit_vt_named] {
    foreach lib [kit_liberty $corner $vt] {
        read_liberty $lib
    }
}
read_liberty [lane_liberty $corner]
read_liberty $sram_lib
read_db build/agave_top/final.odb
read_spef build/agave_top/final.spef

# The model is written from a copy of the functional constraints without
# set_driving_cell, whose delay would otherwise enter every arc.
set source [open $sdc_func]
set lines [split [read $source] "\n"]
close $source
set copy $handoff/reports/agave_top_views_$corner.sdc
set stream [open $copy w]
foreach line $lines {
    if {[string match set_driving_cell* [string trim $line]]} continue
    puts $stream $line
}
close $stream

set ::clock_tree_built 1
read_sdc $copy
source $kit_dir/setRC.tcl

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------
write_timing_model -library_name agave_top_$corner -cell_name agave_top $handoff/agave_top_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $handoff/agave_top.lef
}

# ------------------------------------------------------------------------------
# Keep-out in the abstract
# ------------------------------------------------------------------------------
# The bloated abstract blocks every layer over the whole outline, keep-out
# included. Each obstruction is cut around the keep-out, so the chip can
# place and wire its process monitor and thermal sensor there.
if {$corner eq "SS"} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign $keepout_size keepout_width keepout_height
    set keepout {}
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {abs([$box getDX] - $keepout_width * $dbu) < 1 && abs([$box getDY] - $keepout_height * $dbu) < 1} {
            set keepout [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
        }
    }
    if {![llength $keepout]} { error "no $keepout_width x $keepout_height um keep-out blockage in the database" }
    lassign $keepout west south east north

    set stream [open $handoff/agave_top.lef]
    set lines [split [read $stream] "\n"]
    close $stream
    set stream [open $handoff/agave_top.lef w]
    set in_obstructions 0
    foreach line $lines {
        if {[string trim $line] eq "OBS"} { set in_obstructions 1 }
        if {$in_obstructions && [string trim $line] eq "END"} { set in_obstructions 0 }
        if {$in_obstructions && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]
            && $x1 < $west && $x2 > $east && $y1 < $south && $y2 >= $north} {
            foreach rect [list [list $x1 $y1 $west $y2] [list $east $y1 $x2 $y2] [list $west $y1 $east $south]] {
                puts $stream "${indent}RECT  [join [lmap value $rect {format %.3f $value}] { }] ;"
            }
            continue
        }
        puts $stream $line
    }
    close $stream
}

# ------------------------------------------------------------------------------
# Clock arrivals
# ------------------------------------------------------------------------------
# Each functional port budget counts from the top register whose clock
# arrives nearest the mean of the top's registers, as chosen by the SDC.
# Lanes and SRAMs are not counted, so a clock with no top register
# (rx_clk_k) counts from its port.
proc lane_tree {corner clock kind} {
    set stream [open [lane_liberty $corner]]
    set text [read $stream]
    close $stream
    set pattern {pin\("CLOCK"\).*?timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}
    set pattern [string map [list CLOCK $clock KIND $kind] $pattern]
    if {![regexp $pattern $text -> value]} { return "" }
    return [format %.1f $value]
}

set reference {}
foreach key [array names ::clock_arrival::chosen] {
    lassign [split $key ,] clock pin
    dict set reference $clock $pin
}

set report [open $handoff/reports/clocks_$corner.txt w]
puts $report [format "%-10s %-6s %8s %8s %8s %8s %8s %8s %8s  %s" clock corner top_min top_max mean \
    reference lane_pin lane_min lane_max reference_pin]
foreach clock [lsort -dictionary [lmap clock [all_clocks] {get_name $clock}]] {
    set early {}
    set late {}
    foreach pin [all_registers -clock_pins -clock $clock] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell ref_name] in {agave_lane fakeram7_256x32}} continue
        lappend early [get_property $pin arrival_min_rise]
        lappend late [get_property $pin arrival_max_rise]
    }
    set top_min [expr {[llength $early] ? [format %.1f [tcl::mathfunc::min {*}$early]] : "-"}]
    set top_max [expr {[llength $late] ? [format %.1f [tcl::mathfunc::max {*}$late]] : "-"}]
    set mean [format %.1f [mean_clock_arrival $clock]]

    set pin_name "-"
    set pin_arrival "-"
    if {[dict exists $reference $clock]} {
        set pin_name [dict get $reference $clock]
        set pin [get_pins $pin_name]
        set pin_arrival [format %.1f [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]]
    }

    # Arrival at the lane clock pins, and the lane's own tree behind them
    set lane_port [regsub {_[0-7]$} $clock ""]
    set lanes [expr {[regexp {_([0-7])$} $clock -> lane] ? $lane : "*"}]
    set lane_pins [get_pins -quiet u_lane_$lanes/$lane_port]
    set lane_pin "-"
    if {[llength $lane_pins]} {
        set arrivals [lmap pin $lane_pins {get_property $pin arrival_max_rise}]
        set lane_pin [format "%.1f-%.1f" [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    }
    set lane_min [lane_tree $corner $lane_port min]
    set lane_max [lane_tree $corner $lane_port max]
    foreach name {lane_min lane_max} { if {[set $name] eq ""} { set $name "-" } }

    puts $report [format "%-10s %-6s %8s %8s %8s %8s %8s %8s %8s  %s" $clock $corner $top_min $top_max $mean \
        $pin_arrival $lane_pin $lane_min $lane_max $pin_name]
}
close $report
