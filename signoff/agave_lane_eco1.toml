# ==============================================================================
# agave_lane_eco1.toml  sign-off of the lane after ECO 1
# ==============================================================================

include = "signoff/agave_lane.limits.toml"
design  = "designs/agave_lane_eco1.json"

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------
[files]
synth = "build/eco1/root/build/agave_lane/synth.v"
odb   = "build/eco1/root/build/agave_lane/final.odb"
gds   = "build/eco1/root/build/agave_lane/final.gds"

# The macros stand at the top. The lane is tested there, so the SRAM wrapper
# and its model are part of the simulated design.
[[macro]]
name  = "fakeram7_256x32"
model = ["build/eco1/root/tb/models/fakeram7_256x32.v"]

# ------------------------------------------------------------------------------
# Frozen layout
# ------------------------------------------------------------------------------
# The ECO starts from release 1.2's routed lane. Only the detector's flag
# cone changes, so every start cell keeps its place but the 128 gates of the
# old cone of u_engine.detect_over, which the patch leaves without a load and
# removes (build/eco1/root/build/agave_lane/reports/patch/eco_repair_patch.txt).
[frozen]
start  = "build/agave_lane/final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "functional ECO on the released lane (the detector flags a component at or above THRESHOLD); the excepted cells are the old flag cone's gates, dead once the new cone drives u_engine.detect_over"
except = [
    "_54484_", "_54485_", "_54486_", "_54487_", "_54488_", "_54489_",
    "_54490_", "_54491_", "_54492_", "_54493_", "_54494_", "_54495_",
    "_54496_", "_54497_", "_54498_", "_54499_", "_54500_", "_54501_",
    "_54502_", "_54503_", "_54504_", "_54505_", "_54506_", "_54507_",
    "_54508_", "_54509_", "_54510_", "_54511_", "_54513_", "_54514_",
    "_54515_", "_54516_", "_54517_", "_54520_", "_54521_", "_54522_",
    "_54523_", "_54524_", "_54527_", "_54528_", "_54529_", "_54530_",
    "_54531_", "_54532_", "_54533_", "_54534_", "_54535_", "_54536_",
    "_54537_", "_54538_", "_54539_", "_54540_", "_54541_", "_54542_",
    "_54543_", "_54544_", "_54545_", "_54546_", "_54547_", "_54548_",
    "_54549_", "_54551_", "_54552_", "_54553_", "_54554_", "_54555_",
    "_54556_", "_54557_", "_54558_", "_54559_", "_54560_", "_54561_",
    "_54562_", "_54563_", "_54564_", "_54565_", "_54566_", "_54567_",
    "_54568_", "_54569_", "_54570_", "_54571_", "_54572_", "_54573_",
    "_54574_", "_54575_", "_54576_", "_54579_", "_54580_", "_54581_",
    "_54584_", "_54585_", "_54586_", "_54587_", "_54588_", "_54589_",
    "_54590_", "_54591_", "_54592_", "_54593_", "_54594_", "_54595_",
    "_54596_", "_54597_", "_54598_", "_54599_", "_54600_", "_54601_",
    "_54602_", "_54603_", "_54604_", "_54605_", "_54606_", "_54607_",
    "_54608_", "_54609_", "_54610_", "_54611_", "_54612_", "_54613_",
    "_54614_", "_54615_", "_54616_", "_54617_", "_54618_", "_54619_",
    "_54620_", "_54621_"
]

# The ECO's own bounds, set from the synthesized cone before its first
# layout run. The patch adds the 210 cells of the new cone of
# u_engine.detect_over and can remove at most the 138 cells that only the
# old cone used. Up to 40 more cells may come from repairing endpoints that
# fail after routing. The 317 nets that the patch connects or cuts are
# routed again, and the bound allows as many again for nets that the router
# moves beside them.
[[goal]]
figure = "cells_added"
max = 250

[[goal]]
figure = "cells_removed"
max = 138

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 640

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/agave_lane_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/agave_lane_shift.sdc"]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------
# Every lane signal port has a register at the pin. On core_clk the lane may
# use 200 ps after an input pin and must reach an output pin within 150 ps of
# the clock, so the top keeps the rest of the period. On rx_clk, ring_clk and
# scan_clk the lane keeps 420 to 475 ps at its pins.
[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name     = "rx_*"
modes    = ["func"]
input_ns = [0.0, 7.718]

[[timing.port]]
name     = "ring_in_*"
modes    = ["func"]
input_ns = [0.0, 9.525]

[[timing.port]]
name     = "ring_reset_n"
modes    = ["func"]
input_ns = [0.0, 9.525]

[[timing.port]]
name      = "ring_out_*"
modes     = ["func"]
output_ns = [0.0, 9.575]

# Scan ports carry nothing in functional operation, where the SDC gives them
# a nominal zero delay and cuts their paths.
[[timing.port]]
name     = "scan_in*"
modes    = ["func"]
input_ns = [0.0, 0.0]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.0]

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.688]
output_ns = [0.0, 0.738]

# In shift the scan ports keep the lane's 200 ps and 150 ps, scan_out from
# the falling edge at which its lockup latch opens. Every flop takes its scan
# input, so the functional ports carry nothing and their paths are cut.
[[timing.port]]
name     = "scan_in*"
modes    = ["shift"]
input_ns = [0.0, 9.525]

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 4.575]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 0.0]
output_ns = [0.0, 0.0]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched by location before and after global placement, so scan_out is tied low in the RTL"

# The lockup latches that the stitching script adds at each change of clock
# domain and at each chain segment's end.
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, transparent while the launching clock is low, so a hop between clock trees has half a scan period of hold margin"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["*.u_wr_pointer_sync.d*", "*.rd_gray*", "*.rd_binary*"]
reason = "rx FIFO Gray pointers, one bit changes per word (synthesis names the top bit after the binary pointer it equals)"

[[crossing]]
scheme = "synchroniser"
from   = ["*.wr_reset_flag*", "*.wr_hold*", "*.rd_reset_flag*", "*.rd_hold*"]
reason = "rx FIFO reset and hold levels, held longer than the far synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["*.u_overflow_sync.d*"]
reason = "rx FIFO overflow toggle, at most one change per rx_clk sample"

[[crossing]]
scheme = "synchroniser"
from   = ["*.ring_reset_flag*", "*.ring_hold*", "*.core_reset_flag*", "*.core_hold*"]
reason = "ring node reset and hold levels, held longer than the far synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["*.request_toggle*", "*.ack_toggle*"]
reason = "ring node request and acknowledge toggles"

[[crossing]]
scheme = "qualified"
from   = ["*.entry*"]
reason = "rx FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from   = ["*.request_write*", "*.request_addr*", "*.request_data*", "*.read_data*"]
reason = "ring request and read data, held from the toggle until the acknowledge"

[[crossing]]
scheme = "reset"
from   = ["rx_rst_n"]
modes  = ["func"]
reason = "rx reset port, synchronized into rx_clk inside the lane"

[[crossing]]
scheme = "other"
from   = ["scan_lockup_*"]
modes  = ["func"]
reason = "the lockup latch that ends each chain segment drives the segment's scan output, which nothing uses while scan_en is low"

[[crossing]]
scheme = "static"
from   = ["scan_mode"]
reason = "test mode select, held for a whole test session"

[[crossing]]
scheme = "static"
from   = ["scan_en"]
reason = "scan enable, held low in functional operation and high through shift"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------
[power]
# The runs are named after their plusargs, with the case folder's last part.
workload = "test=workload,cases=cases"
