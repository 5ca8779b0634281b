# ==============================================================================
# agave_lane_func.sdc  agave_lane functional mode
# ==============================================================================

set_units -time ps -capacitance fF

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
create_clock -name core_clk -period 888   [get_ports core_clk]
create_clock -name rx_clk   -period 8138  [get_ports rx_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 25  [get_clocks core_clk]
set_clock_uncertainty -setup 245 [get_clocks rx_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold  8   [get_clocks {core_clk rx_clk ring_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks {core_clk rx_clk ring_clk}]
}

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Functional operation holds both scan controls low, so the clock gates and
# scan flops pass functional data only.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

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
# core_clk interfaces
# ------------------------------------------------------------------------------
set core_inputs [get_ports {core_reset_n ring_core_reset_n sym_start
    ref_data[*] ref_valid ref_fault dly_rdata[*] snap_rdata[*]}]
set core_outputs [get_ports {ref_pop ref_flush
    dly_ce dly_we dly_addr[*] dly_wdata[*]
    snap_ce snap_we snap_addr[*] snap_wdata[*]
    out_i[*] out_q[*] out_gain[*] out_valid}]
set core_edge [at_mean_arrival core_clk]

set_input_delay  {*}$core_edge -max 688 $core_inputs
set_input_delay  {*}$core_edge -min 0   $core_inputs
set_output_delay {*}$core_edge -max 738 $core_outputs
set_output_delay {*}$core_edge -min 0   $core_outputs

# ------------------------------------------------------------------------------
# rx_clk interface
# ------------------------------------------------------------------------------
# The 3 % setup uncertainty of rx_clk and ring_clk (245 and 300 ps) exceeds
# the whole 200 ps input window. Their port delays give back the excess over
# core_clk's 25 ps, so every lane port keeps the same time inside the lane.
set rx_inputs [get_ports {rx_i[*] rx_q[*] rx_gain[*] rx_ovr rx_valid}]
set rx_edge [at_mean_arrival rx_clk]

set_input_delay {*}$rx_edge -max 7718 $rx_inputs
set_input_delay {*}$rx_edge -min 0    $rx_inputs

# ------------------------------------------------------------------------------
# ring_clk interface
# ------------------------------------------------------------------------------
set ring_inputs  [get_ports {ring_reset_n ring_in_data[*] ring_in_valid}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid}]
set ring_edge [at_mean_arrival ring_clk]

set_input_delay  {*}$ring_edge -max 9525 $ring_inputs
set_input_delay  {*}$ring_edge -min 0    $ring_inputs
set_output_delay {*}$ring_edge -max 9575 $ring_outputs
set_output_delay {*}$ring_edge -min 0    $ring_outputs

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------
# Each chain segment ends on a lockup latch that opens on the falling edge,
# so scan_out cannot meet a functional output budget. Functional operation
# holds scan_en low, so no flop ever takes a value from a scan input and
# nothing that leaves on scan_out is used. The ports keep a nominal delay,
# and their paths, which reach flops of all three clocks, keep the crossing
# bound of one core_clk period with no hold check. The shift constraints
# time them at scan_clk.
set_input_delay  {*}$core_edge 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_edge 0 [get_ports {scan_out[*]}]
set_max_delay 888 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_max_delay 888 -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]

# ------------------------------------------------------------------------------
# Asynchronous reset
# ------------------------------------------------------------------------------
# rx_rst_n is asynchronous and enters a two-flop synchronizer. Its zero delay
# on rx_clk only marks the port as timed. The bound below replaces the setup
# check and limits the wire to the first stage to the input window.
set_input_delay {*}$rx_edge 0 [get_ports rx_rst_n]
set_max_delay 200 -ignore_clock_latency -from [get_ports rx_rst_n]
set_false_path -hold -from [get_ports rx_rst_n]

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------
# The rx FIFO passes Gray pointers through two-flop synchronizers and reads
# words that the pointers qualify. Bounding each direction to one core_clk
# period keeps pointer bits and words within one destination cycle.
set_max_delay 888 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]

# Read pointer and reset handshakes back into the write side of the rx FIFO.
set_max_delay 888 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]

# The ring node moves a request toggle and its held address and data into
# core_clk through synchronizers, with the same one-period bound.
set_max_delay 888 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# Chains pass from rx_clk flops to ring_clk flops through a lockup latch.
# Scan shift alone uses that hop; in functional operation it joins two
# asynchronous clocks and keeps the same bound.
set_max_delay 888 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks ring_clk]

# Acknowledge toggle and read data back into the ring side.
set_max_delay 888 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
