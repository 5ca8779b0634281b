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
