# ==============================================================================
# agave_lane_shift.sdc  agave_lane scan shift mode
# ==============================================================================

set_units -time ps -capacitance fF

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
# The top selects scan_clk onto every functional root in scan mode, so one
# clock enters on all three clock ports.
create_clock -name scan_clk -period 10000 [get_ports {core_clk rx_clk ring_clk}]

set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold  8   [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks scan_clk]
}

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Shift holds scan mode and scan enable high: reset synchronizers are bypassed
# and every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Variation, drivers and loads
# ------------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
# The 300 ps setup uncertainty of scan_clk exceeds the 200 ps input window,
# so the port delays give back the excess over core_clk's 25 ps. Each
# segment ends on a lockup latch that opens on the falling edge, so scan_out
# is budgeted from the falling edge: the lane keeps the same 150 ps after it.
set scan_edge [at_mean_arrival scan_clk]

set_input_delay  {*}$scan_edge -max 9525 [get_ports {scan_in[*]}]
set_input_delay  {*}$scan_edge -min 0    [get_ports {scan_in[*]}]
set_output_delay {*}$scan_edge -max 4575 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_edge -min 0    [get_ports {scan_out[*]}]

# ------------------------------------------------------------------------------
# Functional ports
# ------------------------------------------------------------------------------
# Every flop takes its scan input while the chains shift, so nothing that
# enters on a functional input or leaves on a functional output is captured.
# The ports keep a nominal delay and their paths are cut. rx_rst_n would
# reach the rx flops directly here, because the synchronizer is bypassed.
set data_inputs [get_ports {rx_rst_n core_reset_n ring_reset_n ring_core_reset_n
    rx_i[*] rx_q[*] rx_gain[*] rx_ovr rx_valid
    ref_data[*] ref_valid ref_fault dly_rdata[*] snap_rdata[*] sym_start
    ring_in_data[*] ring_in_valid}]
set data_outputs [get_ports {ref_pop ref_flush
    dly_ce dly_we dly_addr[*] dly_wdata[*]
    snap_ce snap_we snap_addr[*] snap_wdata[*]
    out_i[*] out_q[*] out_gain[*] out_valid
    ring_out_data[*] ring_out_valid}]

set_input_delay  {*}$scan_edge 0 $data_inputs
set_output_delay {*}$scan_edge 0 $data_outputs

# Nothing on a functional port is captured while the chains shift.
set_false_path -from $data_inputs
set_false_path -to $data_outputs

# ------------------------------------------------------------------------------
# Unselected data inputs
# ------------------------------------------------------------------------------
# With SE held at 1 a scan flop loads SI, and its next state does not depend
# on D. The kit's SDFH views keep an unconditional check on D beside the two
# that are conditioned on !SE, so the case analysis alone leaves D timed. The
# lists are read from the netlist under the case analysis above, and
# check_shift_exception.py proves them on each final netlist. A netlist from
# before the scan swap gives empty lists, and nothing is cut.
set unselected_data  {}
set first_stage_data {}
set unselected       [dict create]
set plain_flops      {}
foreach flop [all_registers -edge_triggered -cells] {
    set data   [get_pins -quiet -of_objects $flop -filter "lib_pin_name == D"]
    set enable [get_pins -quiet -of_objects $flop -filter "lib_pin_name == SE"]
    if {[llength $data] != 1} continue
    if {![llength $enable]} {
        lappend plain_flops $flop
    } elseif {[sta::pin_sim_logic_value $enable] eq "1"} {
        lappend unselected_data $data
        dict set unselected [get_full_name $data] 1
    }
}

# A synchronizer first stage has no scan input and keeps loading D in shift.
# Its D joins the list only where every pin that its output reaches, through
# any arc and past any constant, is one of the unselected D pins above.
foreach flop $plain_flops {
    set reached [get_fanout -from [get_pins -of_objects $flop -filter "direction == output"] \
                     -endpoints_only -trace_arcs all]
    if {![llength $reached]} continue
    set only_unselected 1
    foreach pin $reached {
        if {![dict exists $unselected [get_full_name $pin]]} { set only_unselected 0 }
    }
    if {$only_unselected} {
        lappend first_stage_data [get_pins -of_objects $flop -filter "lib_pin_name == D"]
    }
}

if {[llength $unselected_data]} {
    # Nothing is captured from D while SE is held at 1, so these paths are false in shift.
    set_false_path -to $unselected_data
}
if {[llength $first_stage_data]} {
    # These first stages feed only unselected D pins, so no shifted bit depends on what they capture.
    set_false_path -to $first_stage_data
}
