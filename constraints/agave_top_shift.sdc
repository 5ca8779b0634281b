# ==============================================================================
# agave_top_shift.sdc  scan shift mode, top level (ps, fF)
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold  8   [get_clocks scan_clk]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# scan_mode high steers every clock mux to scan_clk, bypasses the reset
# synchronizers and disables the SRAM macros.
set_case_analysis 1 [get_ports scan_mode]

# scan_en high selects the scan input of every flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Variation
# ------------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they take twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# scan_clk: scan chains
# ------------------------------------------------------------------------------
set outside [at_mean_arrival scan_clk]
set_input_delay  {*}$outside -max 3000 [get_ports scan_in*]
set_input_delay  {*}$outside -min 0    [get_ports scan_in*]
set_output_delay {*}$outside -max 3000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0    [get_ports scan_out*]

# ------------------------------------------------------------------------------
# scan_clk: functional ports
# ------------------------------------------------------------------------------
# Every flop shifts on scan_clk, so the functional ports are timed against it
# with the tester's budget. The resets are held still through shift.
set data_inputs  [get_ports {rx?_* txref_* ring_in_* sym_strobe core_rst_n ref_rst_n ring_rst_n rx_rst_n_*}]
set data_outputs [get_ports {out?_* ring_out_*}]
set_input_delay  {*}$outside -max 3000 $data_inputs
set_input_delay  {*}$outside -min 0    $data_inputs
set_output_delay {*}$outside -max 3000 $data_outputs
set_output_delay {*}$outside -min 0    $data_outputs

# ------------------------------------------------------------------------------
# scan_clk: unselected data inputs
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
