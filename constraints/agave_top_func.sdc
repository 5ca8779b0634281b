# ==============================================================================
# agave_top_func.sdc  functional mode, top level (ps, fF)
# ==============================================================================

set lanes {0 1 2 3 4 5 6 7}

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
create_clock -name core_clk -period 888   [get_ports core_clk]
create_clock -name ref_clk  -period 8138  [get_ports ref_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
foreach lane $lanes {
    create_clock -name rx_clk_$lane -period 8138 [get_ports rx_clk_$lane]
}

set_clock_uncertainty -setup 25  [get_clocks core_clk]
set_clock_uncertainty -setup 245 [get_clocks {ref_clk rx_clk_*}]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold  8   [all_clocks]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# scan_mode low steers every clock mux to its functional root and keeps the
# reset synchronizers in the path.
set_case_analysis 0 [get_ports scan_mode]

# scan_en low selects the functional data input of every scan flop and leaves
# each clock gate to its own enable.
set_case_analysis 0 [get_ports scan_en]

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
# rx_clk_0 to rx_clk_7: lane samples
# ------------------------------------------------------------------------------
foreach lane $lanes {
    set outside [at_mean_arrival rx_clk_$lane]
    set_input_delay {*}$outside -max 4000 [get_ports rx${lane}_*]
    set_input_delay {*}$outside -min 0    [get_ports rx${lane}_*]
}

# ------------------------------------------------------------------------------
# ref_clk: reference samples
# ------------------------------------------------------------------------------
set outside [at_mean_arrival ref_clk]
set_input_delay {*}$outside -max 3300 [get_ports txref_*]
set_input_delay {*}$outside -min 0    [get_ports txref_*]

# ------------------------------------------------------------------------------
# core_clk: symbol strobe and cleaned samples
# ------------------------------------------------------------------------------
set outside [at_mean_arrival core_clk]
set_input_delay  {*}$outside -max 450 [get_ports sym_strobe]
set_input_delay  {*}$outside -min 0   [get_ports sym_strobe]
set_output_delay {*}$outside -max 360 [get_ports out?_*]
set_output_delay {*}$outside -min 0   [get_ports out?_*]

# ------------------------------------------------------------------------------
# ring_clk: register ring
# ------------------------------------------------------------------------------
set outside [at_mean_arrival ring_clk]
set_input_delay  {*}$outside -max 5000 [get_ports ring_in_*]
set_input_delay  {*}$outside -min 0    [get_ports ring_in_*]
set_output_delay {*}$outside -max 5000 [get_ports ring_out_*]
set_output_delay {*}$outside -min 0    [get_ports ring_out_*]

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------
# The scan ports carry nothing in functional operation, where scan_en holds
# every scan input unselected. They get a nominal delay against core_clk, so
# that no port is left without one. Their paths reach flops of several clocks
# across the die, so they keep a crossing bound of one scan_clk period, the
# fastest that they change, with no hold check. The shift mode times them
# against scan_clk.
set outside [at_mean_arrival core_clk]
set_input_delay  {*}$outside -max 100 [get_ports scan_in*]
set_input_delay  {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 100 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_in*]
set_max_delay 10000 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -from [get_ports scan_in*]
set_false_path -hold -to [get_ports scan_out*]

# ------------------------------------------------------------------------------
# Asynchronous reset ports
# ------------------------------------------------------------------------------
# Each shared reset port meets a two-flop synchronizer in every domain that it
# clears. Its wire is bounded to one core_clk period, and hold is not checked
# because the synchronizer takes any arrival.
set_max_delay 888 -ignore_clock_latency -from [get_ports {core_rst_n ref_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ref_rst_n ring_rst_n}]

# The rx reset ports run straight to the lane pins, and each lane synchronizes
# its own. The wire to the pin is bounded to one core_clk period.
set_max_delay 888 -ignore_clock_latency -from [get_ports rx_rst_n_*] -to [get_pins u_lane_*/rx_rst_n]
set_false_path -hold -from [get_ports rx_rst_n_*]

# ------------------------------------------------------------------------------
# Crossings between ref_clk, ring_clk and core_clk
# ------------------------------------------------------------------------------
# Reference FIFO pointers and flags, the symbol timer count and the ring
# handshake cross through two-flop synchronizers. One core_clk period keeps a
# Gray pointer to one changing bit at the far side, and held words settle
# before the synchronized pointer or toggle lets them be read.
set_max_delay 888 -ignore_clock_latency -from [get_clocks ref_clk]  -to [get_clocks core_clk]
set_max_delay 888 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ref_clk]
set_max_delay 888 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 888 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]

# Hold is not checked across these crossings, because the synchronizer takes
# any arrival and the held words are not read in the cycle they change.
set_false_path -hold -from [get_clocks ref_clk]  -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ref_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# ------------------------------------------------------------------------------
# Scan hops between clocks
# ------------------------------------------------------------------------------
# Each chain segment's lockup latch feeds the next lane, whose first flop can
# be on another clock. Only scan shift uses these hops. Functionally they join
# asynchronous clocks, so they keep the crossings' bound and no hold check.
set_max_delay 888 -ignore_clock_latency -through [get_pins u_lane_*/scan_in*]
set_false_path -hold -through [get_pins u_lane_*/scan_in*]

# The last lane's scan outputs start the top's own segments, whose first
# flops are on core_clk or ref_clk. Without this pair the flow repaired them
# as 590 ps functional hold misses.
set_max_delay 888 -ignore_clock_latency -through [get_pins u_lane_7/scan_out*]
set_false_path -hold -through [get_pins u_lane_7/scan_out*]

# The top's own segments pass from ref_clk to ring_clk flops. They exist
# once the chains are stitched after placement, so the synthesized netlist
# has no such hop.
if {[llength [get_cells -quiet scan_lockup_*]]} {
    # ref_clk to ring_clk scan hop, bounded like the crossings above
    set_max_delay 888 -ignore_clock_latency -from [get_clocks ref_clk] -to [get_clocks ring_clk]
    set_false_path -hold -from [get_clocks ref_clk] -to [get_clocks ring_clk]
}
