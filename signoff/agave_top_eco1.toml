# ==============================================================================
# agave_top_eco1.toml  sign-off of the top with the ECO 1 lane
# ==============================================================================

include  = "signoff/agave_top.limits.toml"
design   = "designs/agave_top_eco1.json"
patience = 2

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------
[files]
synth = "build/eco1/root/build/agave_top/synth.v"
odb   = "build/eco1/root/build/agave_top/final.odb"
gds   = "build/eco1/root/build/agave_top/final.gds"

[[macro]]
name  = "fakeram7_256x32"
model = ["build/eco1/root/tb/models/fakeram7_256x32.v"]

[[macro]]
name = "agave_lane"
lef  = "build/eco1/root/build/agave_top/lane_views/agave_lane.lef"
gds  = "build/eco1/root/build/agave_lane/final.gds"
report = "build/signoff/agave_lane_eco1/report.json"
lib  = { slow = "build/eco1/root/build/agave_top/lane_views/agave_lane_SS.lib", typical = "build/eco1/root/build/agave_top/lane_views/agave_lane_TT.lib", fast = "build/eco1/root/build/agave_top/lane_views/agave_lane_FF.lib" }

# ------------------------------------------------------------------------------
# Frozen layout
# ------------------------------------------------------------------------------
# The top takes the ECO's lane views with its own netlist, placement and
# routing as released.
[frozen]
start  = "build/agave_top/final.def"
keep   = ["netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
reason = "the lane's functional ECO leaves the top's own layout as released"

# The top's own layout does not change.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/agave_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/agave_top_shift.sdc"]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------
# Scan ports carry nothing in functional operation, where the SDC gives them a
# nominal zero delay and cuts their paths.
[[timing.port]]
name     = "scan_in*"
modes    = ["func"]
input_ns = [0.0, 0.0]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.0]

# Scan ports, and every other port while the chains shift, are timed against
# scan_clk with 30 % of its period outside the chip.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched by location after synthesis, so the chains pass the lanes only in the layout"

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
reason = "reference FIFO Gray pointers, one bit changes per word (synthesis names the top bit after the binary pointer it equals)"

[[crossing]]
scheme = "synchroniser"
from   = ["*.wr_reset_flag*", "*.wr_hold*", "*.rd_reset_flag*", "*.rd_hold*"]
reason = "reference FIFO reset and hold levels, held longer than the far synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["*.u_overflow_sync.d*"]
reason = "reference FIFO overflow toggle, at most one change per ref_clk sample"

[[crossing]]
scheme = "synchroniser"
from   = ["*.sample_gray*", "*.sample_binary*"]
reason = "symbol timer count of reference samples, Gray coded in ref_clk (the top bit is named after the binary count it equals)"

[[crossing]]
scheme = "synchroniser"
from   = ["*.ring_reset_flag*", "*.ring_hold*", "*.core_reset_flag*", "*.core_hold*"]
reason = "ring master node reset and hold levels, held longer than the far synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["*.request_toggle*", "*.ack_toggle*"]
reason = "ring master node request and acknowledge toggles"

[[crossing]]
scheme = "qualified"
from   = ["*.entry*"]
reason = "reference FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from   = ["*.request_write*", "*.request_addr*", "*.request_data*", "*.read_data*"]
reason = "ring request and read data, held from the toggle until the acknowledge"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ref_rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "shared reset ports, each synchronized once at the top into every domain that it clears"

[[crossing]]
scheme = "other"
from   = ["rx_rst_n_*"]
reason = "rx reset ports pass straight to the lane pins, and each lane synchronizes its own into rx_clk"

[[crossing]]
scheme = "other"
from   = ["scan_in"]
modes  = ["func"]
reason = "the scan input ports feed lane 0's first scan flops, which take nothing while scan_en is low"

[[crossing]]
scheme = "other"
from   = ["u_lane_*.scan_out*"]
modes  = ["func"]
reason = "a lane's scan output feeds the next lane's first scan flop, and the last lane's the first flop of a top segment, which take nothing while scan_en is low"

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
