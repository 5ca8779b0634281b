# ==============================================================================
# synth.tcl  Yosys synthesis of one block to ASAP7 cells
# ==============================================================================

yosys -import
source flow/lib/kit.tcl
source flow/$::env(BLOCK)/setup.tcl

set out_dir    $::env(SYNTH_OUT)
set parameters [expr {[info exists ::env(SYNTH_PARAMETERS)] ? $::env(SYNTH_PARAMETERS) : ""}]
file mkdir $out_dir

# ------------------------------------------------------------------------------
# Kit cells and elaboration
# ------------------------------------------------------------------------------
set all_libs {}
foreach vt [list $kit_vt_main $kit_vt_fast $kit_vt_named] {
    lappend all_libs {*}[kit_liberty SS $vt]
}
read_liberty -lib -overwrite -setattr liberty_cell {*}$all_libs

set overrides {}
foreach setting $parameters {
    lappend overrides -G $setting
}
read_slang --top $design {*}$overrides --threads $threads -D SYNTHESIS --ignore-assertions {*}$sources
setattr -unset init
hierarchy -check -top $design

# Kit cells that the RTL instantiates (clock gates, clock muxes) stay as written.
setattr -set keep 1 */t:*_ASAP7_75t_*

# ------------------------------------------------------------------------------
# Arrays and port registers
# ------------------------------------------------------------------------------
# Unpacked arrays are mapped to one register per word before synth, whose
# memory step widens an array written at constant addresses (the engine's
# token pipeline) into one word named after word 0.
yosys proc
flatten
memory -nowiden

# Output port registers are cut into single bits and kept. Otherwise bits of
# equal next state (the low bits of a clipped sample) merge into one register,
# and a copy split off later would reload the other bit while disabled.
set port_registers [list $design/o:* {%ci*:+$buf[A,Y]:+[Q]} {t:$*dff*} %i]
setattr -set keep 1 {*}$port_registers
simplemap {*}$port_registers

# ------------------------------------------------------------------------------
# Generic synthesis
# ------------------------------------------------------------------------------
# Skip the generic ABC pass and the kit's full-adder map, which both leave
# slow ripple carries that the delay-driven mapper cannot undo. Booth
# recoding and a Kogge-Stone carry tree keep products and sums in one stage.
synth -top $design -flatten -noabc -booth \
    -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
opt -purge

# ------------------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------------------
# Flops are named after their output wires before mapping, so every register
# keeps its RTL name through the rest of the flow.
splitnets
yosys rename -wire t:*DFF*

set dont_use_args {}
foreach pattern $kit_dont_use {
    lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty [kit_liberty SS $kit_vt_main SEQ] {*}$dont_use_args
opt

# ------------------------------------------------------------------------------
# Delay-driven mapping
# ------------------------------------------------------------------------------
# Every gate output is taken to drive four BUFx2 inputs (3.9 fF).
set constraint_file $out_dir/abc.constr
set stream [open $constraint_file w]
puts $stream "set_driving_cell $kit_buffer"
puts $stream "set_load 3.9"
close $stream

set map_libs {}
foreach vt [list $kit_vt_main $kit_vt_fast] {
    foreach lib [kit_liberty SS $vt {AO INVBUF OA SIMPLE}] {
        lappend map_libs -liberty $lib
    }
}
setundef -zero
abc -D $logic_budget_ps {*}$map_libs {*}$dont_use_args -constr $constraint_file

# ------------------------------------------------------------------------------
# Clean-up and netlist
# ------------------------------------------------------------------------------
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$kit_tie_high -locell {*}$kit_tie_low
opt_clean -purge

# ------------------------------------------------------------------------------
# Output port registers
# ------------------------------------------------------------------------------
# Registers merged above can leave several output bits on one net, which the
# layout would join into one wire. Each such bit gets its own register.
set merged_json $out_dir/merged.json
set split_json  $out_dir/split.json
write_json $merged_json
exec python3 scripts/split_port_registers.py $merged_json $split_json $design \
    $out_dir/synth_split.txt
delete $design
read_json $split_json
hierarchy -top $design
file delete $merged_json $split_json

set stat_libs {}
foreach lib $all_libs {
    lappend stat_libs -liberty $lib
}
tee -o $out_dir/synth_check.txt check -assert -mapped
tee -o $out_dir/synth_stat.txt stat {*}$stat_libs
write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
