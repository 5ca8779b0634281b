=============================
AGAVE-SIC Integration Notes
=============================

---------
1. Design
---------

AGAVE-SIC is delivered as one hard block, ``agave_top``, of 463.644 x
231.822 um. It contains eight placements of the hardened lane ``agave_lane``
and sixteen fakeram7_256x32 macros, routes on M1 to M7, and has 941 signal
pins and two supply pins. Its function, registers and the ring protocol are
given in the AGAVE-SIC Specification and the AGAVE-SIC Interface
Specification.

The figures of this note come from signoff_15 and signoff_15b, in which
both levels of the current sources are signed off (SIGNOFF PASS), and stand
in tables with the run that produced them. signoff_16, the run of release
1.4 (one clean ``make signoff``), built the same final databases at both
levels (lane_route_19 and top_route_18, the same DEFs), repeated each
sign-off and project figure, and wrote views that differ from handoff_6's
in their dates only (handoff_7). The runs named in this note are listed in
the following table.

=============  ============================================================
Run            Content
=============  ============================================================
lane_route_18  routed lane of signoff_15, with its sign-off run (SIGNOFF
               PASS) and the project's lane measurements
top_route_17   routed top of signoff_15b, with its sign-off run (SIGNOFF
               PASS), the project's measurements (``make measure``) and
               scan and reset simulations
handoff_6      ``make handoff`` and the read-back of every view, on the
               databases of signoff_15b
lane_route_19  routed lane of signoff_16 (release 1.4), the same DEF as
               lane_route_18
top_route_18   routed top of signoff_16 (release 1.4), the same DEF as
               top_route_17
handoff_7      ``make handoff`` on signoff_16's build, the views of
               release 1.4
=============  ============================================================

-----------------
2. Hand-off views
-----------------

The views are build products and are written into ``build/handoff`` by the
targets in the following table. ``make handoff`` writes all of them and then
reads each one back.

=======================  ============================================  =========================
File                     Contents                                      Target
=======================  ============================================  =========================
agave_top.gds            layout of the top with the lane layout; the   ``make handoff-views``
                         SRAM cell is empty, since the kit ships no
                         SRAM layout
agave_top.lef            abstract, all layers obstructed except the    ``make handoff-views``
                         keep-out, supply pins on M7
agave_top_SS.lib,        timing model at SS, TT and FF, each written   ``make handoff-views``
agave_top_TT.lib,        in a session with one corner loaded
agave_top_FF.lib
agave_top.v              routed top netlist, which instantiates        ``make handoff-views``
                         ``agave_lane`` and fakeram7_256x32
agave_lane.v             routed lane netlist                           ``make handoff-views``
agave_top.spef,          parasitics of each level, from one            ``make handoff-views``
agave_lane.spef          extraction that serves every corner
agave_top_func.sdc,      constraints of both modes for both levels     ``make handoff-views``
agave_top_shift.sdc,
agave_lane_func.sdc,
agave_lane_shift.sdc
reports/clocks_SS.txt,   clock arrivals at each corner (section 3)     ``make handoff-views``
clocks_TT.txt,
clocks_FF.txt
checks/views.txt,        read-back results                             ``make handoff-checks``
gds.txt, timing_*.txt
=======================  ============================================  =========================

``make handoff`` writes one set of these views, from the build's final
databases. On signoff_15b's build it wrote every view and each read-back
passed (handoff_6, ``runs/handoff.rst``, section 7). The views of release
1.4 are handoff_7's, written on signoff_16's build (``runs/handoff.rst``,
section 8). The views of release 1.2 are handoff_5's. ECO 1's views
(release 1.3) were written by ``make handoff-eco1`` at commit a75ea8f, and
that target has left the build with ECO 1's other rules.

The flow extracts the parasitics with the kit's single rule file, so there is
one SPEF per level. The timing models are written from the functional
constraints without the driving cell on the ports, so that its delay does not
enter every arc. The SDCs source the sign-off tool's ``sdc.tcl`` for
``at_mean_arrival``, which must be present where they are read.

Each view is read back by the tool that consumes it, and a view that does not
load fails ``make handoff``. The results of handoff_6 are given in the
following table.

============================  =========  ===============================================
Check                         Tool       Result (handoff_6)
============================  =========  ===============================================
LEF                           OpenROAD   block 463.644 x 231.822 um, 941 signal pins,
                                         VDD and VSS, no obstruction in the keep-out
Liberty SS, TT, FF            OpenSTA    each loads, 943 pins equal to the LEF's
GDS                           KLayout    top cell agave_top, 170 cells, 8 agave_lane and
                                         16 fakeram7_256x32 placements, outline equal to
                                         the LEF, no mask shape in the keep-out
top netlist and SPEF, func    OpenSTA    setup +128.28 ps at SS, sign-off +128.28 ps
lane netlist and SPEF, func   OpenSTA    setup +3.19 ps at SS, sign-off +3.19 ps in
                                         func and +2.29 ps in shift
top and lane, shift           OpenSTA    both load and time at SS (setup +1,700.38 and
                                         +3.28 ps)
============================  =========  ===============================================

The functional setup slack of each netlist must agree with its level's last
recorded sign-off figure within 2 ps. Both come from the same netlist,
parasitics, views and constraints, so only rounding separates them, and one
buffer at SS (about 20 ps) is far outside the tolerance. The lane's record
holds its worst setup over both modes, +2.29 ps in shift, so its functional
figure stands 0.89 ps above the recorded one. The top is timed with
the lane's timing view, as in its sign-off. In every netlist the fill, tap and
decap cells have no timing view, and the tree builder's dummy loads
(``clkload*``) drive no wire, so they carry no parasitics.

----------
3. Clocks
----------

Every functional clock enters at its own port, passes a clock mux at the top
beside the port, and selects scan_clk while ``scan_mode`` is high. The
insertion delay from each clock pin is given in the following table, in ps,
for an ideal edge at the pin, read in the hand-off session of each corner
(handoff_6, ``build/handoff/reports/clocks_*.txt``). Lane registers are
reached through the lane clock pin and the lane's own tree, whose range is
taken from the lane's timing view.

==========  ======  ============  ============  ===========
Pin         Corner  Top regs      Lane pins     Lane tree
==========  ======  ============  ============  ===========
core_clk    SS      372.4-494.1   227.9-251.4   180.7-216.0
core_clk    TT      278.5-372.6   172.9-192.8   134.9-159.5
core_clk    FF      225.4-306.5   142.5-160.5   109.0-128.1
ref_clk     SS      189.8-373.7   none          none
ref_clk     TT      144.1-283.3   none          none
ref_clk     FF      120.7-234.9   none          none
ring_clk    SS      347.4-502.2   351.6-377.0   59.5-103.8
ring_clk    TT      255.2-379.1   261.2-282.9   46.5-79.7
ring_clk    FF      204.7-312.4   211.5-231.1   39.1-65.8
rx_clk_k    SS      none          40.2-136.9    75.8-86.6
rx_clk_k    TT      none          30.7-97.6     56.8-65.5
rx_clk_k    FF      none          24.9-77.0     46.2-53.6
==========  ======  ============  ============  ===========

Each rx_clk_k reaches lane k only, and the range is over the eight lanes.
The flat timing of top_route_17 (``make measure-flat``) gives 487.5 ps at
SS, 368.4 ps at TT and 302.6 ps at FF from the core_clk pin to the latest
register, against the 600 ps target, and 84.5 / 67.5 / 59.7 ps of skew
across the levels, against 100 ps. The SRAM clock pins stand 135.2 ps ahead
of the mean lane register at SS (planned 130 ps), the output bank 7.0 ps
ahead (8.8 ps at TT, 11.0 ps at FF), the launch registers into the lanes
10.4 ps behind and the top's other registers 9.0 ps ahead.

The port budgets of section 4 count from the clock arrival at one register,
the one nearest the mean arrival over the registers of that clock, which the
constraints choose with ``at_mean_arrival``. The registers and their arrivals
in the timing of the top's hand-off netlist with its SPEF and constraints,
with the driving cell on the clock ports, are given in the following table
(handoff_6, SS).

==========  ======================================================  ===========
Clock       Register clock pin                                      Arrival
==========  ======================================================  ===========
core_clk    out1_q[2]$_DFF_P_                                       419.8 ps
ref_clk     u_reference_channel_2.u_fifo.entry[10][4]$_DFFE_PP_     333.9 ps
ring_clk    u_ring_node.request_data[9]$_SDFFE_PN0P_                421.0 ps
rx_clk_k    u_lane_k/rx_clk                                         74.7 to
                                                                    134.1 ps
scan_clk    u_reference_channel_1.u_fifo.entry[8][0]$_DFFE_PP_,     643.2 ps
            shift mode
==========  ======================================================  ===========

The rx_clk_k arrivals, the mean of the early and the late arrival at each
lane's pin, were read in an OpenSTA session of their own on handoff_6's
netlist, SPEF and constraints at SS, since the hand-off's timing check
names no register for a clock without a top register.

Note that a session which holds the routed database leaves the lanes and
SRAMs out of that choice. The timing models were written in such a session,
so their budgets count from the mean over the top's own registers (416.4 ps
for core_clk at SS, 312.3 ps at TT, 253.4 ps at FF) and, for rx_clk_k, from
the edge at the port.

----------------
4. Port budgets
----------------

Every port is driven by a BUFx2_ASAP7_75t_R and every output loaded with
5 fF. Input and output budgets are the time outside the block, counted from
the arrival of section 3, and the minimum delay is 0 ns on every budgeted
port. The budgets of the functional mode are given in the following table.

===================================  ========  ==========  ========  =========
Ports                                Clock     Direction   Budget    Hold
===================================  ========  ==========  ========  =========
rxk_i, rxk_q, rxk_gain, rxk_ovr,     rx_clk_k  input       4.0 ns    checked
rxk_valid
txref_i, txref_q, txref_valid        ref_clk   input       3.3 ns    checked
sym_strobe                           core_clk  input       0.45 ns   checked
outk_i, outk_q, outk_gain,           core_clk  output      0.36 ns   checked
outk_valid
ring_in_data, ring_in_valid          ring_clk  input       5.0 ns    checked
ring_out_data, ring_out_valid        ring_clk  output      5.0 ns    checked
scan_in, scan_out                    core_clk  both        0.1 ns,   none
                                                           10 ns
                                                           bound
core_rst_n, ref_rst_n, ring_rst_n,   none      input       888 ps    none
rx_rst_n_k                                                 wire
                                                           bound
===================================  ========  ==========  ========  =========

In the shift mode every flop is clocked by scan_clk, and every data port is
timed against it, as given in the following table. ``scan_mode`` and
``scan_en`` are held at 1 by case analysis and the resets are held still.

=============================================  ==========  ========
Ports                                          Direction   Budget
=============================================  ==========  ========
scan_in, rxk_*, txref_*, ring_in_*,            input       3.0 ns
sym_strobe, reset ports
scan_out, outk_*, ring_out_*                   output      3.0 ns
=============================================  ==========  ========

--------------
5. Floorplan
--------------

The signal pins are assigned to the edges as in the following table. The east
edge has none.

=====  =========================================================  ======  ======
Edge   Ports                                                      Layer   Pins
=====  =========================================================  ======  ======
south  rxk_*, rx_clk_k, rx_rst_n_k under lane k; txref_*,         M5      349
       ref_clk, ref_rst_n, core_clk and core_rst_n at the centre
north  outk_*, west and east of the keep-out                      M5      552
west   ring_*, ring_clk, ring_rst_n, sym_strobe, scan_*           M4      40
=====  =========================================================  ======  ======

The keep-out for the chip's process monitor and thermal sensor is the
40 x 25 um rectangle at x = 211.822 to 251.822 um and y = 206.822 to
231.822 um. Inside it the block has a placement blockage and a routing
obstruction on M1 to M7, no rows, no pins and no supply straps, and its GDS
has no shape on a mask layer. The LEF leaves it out of the obstruction on
every layer, so the chip can place and wire its monitor and sensor there from
the north edge.

The shift constraints cut the paths into unselected D pins. They build that
list from the netlist with the timer's case analysis
(``sta::pin_sim_logic_value``), so they are read by OpenSTA or OpenROAD, and
another timer needs the list written out by ``write_sdc``.

------------
6. Power
------------

The block has one supply pair, ``VDD`` and ``VSS``, whose pins are the M7
straps (0.288 um wide, 10.8 um pitch, running north to south). The chip grid
must connect to them on M7. The straps stop at the keep-out.

The 3 % static IR drop per rail is split as 1 % inside a lane and 2 % at the
top, counted from the block's M7 pins, with 1.0 mW for each SRAM. The chip's
own grid drop up to those pins is therefore not part of the 3 %, and the
block leaves no share of it to the chip. The figures of record are given in
the following table.

==========  ======  =================================  ==============
Level       Limit   Measured                           Run
==========  ======  =================================  ==============
agave_lane  1 %     0.27 %                             lane_route_18
agave_top   2 %     1.81 %                             top_route_17
==========  ======  =================================  ==============

--------------
7. Scan
--------------

The block has eight scan chains, from ``scan_in[c]`` to ``scan_out[c]``. Each
chain passes lanes 0 to 7 in ring order and then the top's own flops, so
``scan_in[c]`` enters lane 0 and ``scan_out[c]`` leaves the top's segment.
Within each segment the flops run core_clk, then rx_clk (ref_clk at the top),
then ring_clk. A lockup latch (DLLx1) follows each change of domain and ends
each lane segment. The SRAMs and the first stage of every synchronizer are
not on a chain. The chain figures are given in the following table.

==============================  =====================  ==============
Figure                          Value                  Run
==============================  =====================  ==============
chains                          8                      top_route_17
flops per chain                 5,271 to 5,280         top_route_17
flops per lane segment          585 or 586             lane_route_18
lockup latches per segment      1 to 3                 lane_route_18
shift clock                     scan_clk, 100 MHz      constraints
==============================  =====================  ==============

A test session holds ``scan_mode`` high throughout. It steers every clock mux
to scan_clk, bypasses the reset synchronizers from the reset ports and
disables the SRAMs. A shift holds ``scan_en`` high and pulses scan_clk once
per bit, with ``scan_in`` launched and ``scan_out`` sampled within the 3.0 ns
budgets of section 4. Every flop is an SDFH cell with an inverted output, so
the value at ``scan_out[c]`` is the shifted-in value inverted once for each
flop of the chain. In functional operation ``scan_mode`` and ``scan_en`` must
both be low.

------------
8. Resets
------------

Every reset port is active low and asynchronous to every clock, and each
reset is synchronized inside the block, so the clocks that it clears must
run while it is asserted. The minimum lengths at the ports are given in the
following table.

===========  ========================================  ===============
Port         Clocks that must run                      Minimum length
===========  ========================================  ===============
core_rst_n   core_clk, ring_clk, rx_clk_k, ref_clk     40 ns
rx_rst_n_k   rx_clk_k, core_clk                        32.6 ns
ref_rst_n    ref_clk, core_clk                         32.6 ns
ring_rst_n   ring_clk, core_clk                        40 ns
===========  ========================================  ===============

The resets may be asserted and released in any order. The usual start is to
assert all of them with every clock running, release them, write each lane's
configuration through the ring while it is disabled, and set
``CTRL.ENABLE`` while its rx and reference streams are idle. A ring request
that meets a node whose core side is still in reset is answered not-ready
and should be repeated. An rx or ref reset alone sets the pairing fault of
the lanes that it touches, which must then be disabled and enabled again.

-----------------------------------
9. Hold buffers and delay cells
-----------------------------------

The hold buffers and delay cells are placed once per level, so their area is
the same at every corner, and hold is judged at each corner on that layout.
The figures of the last recorded runs are given in the following table.

==========  ======  =========  =================  ========================  ========================
Level       Limit   Cells      Area               Hold func SS / TT / FF    Hold shift SS / TT / FF
==========  ======  =========  =================  ========================  ========================
agave_lane  < 8 %   1,727      127.4 um2, 2.64 %  +18.1 / +5.8 / +3.0 ps    +19.5 / +9.9 / +4.7 ps
agave_top   < 10 %  3,924      286.1 um2, 7.43 %  +14.0 / +9.6 / +3.0 ps    +19.8 / +12.3 / +3.0 ps
==========  ======  =========  =================  ========================  ========================

The shares are of the level's own standard-cell area (4,820.3 um2 in a lane,
3,851.0 um2 at the top), from ``make measure`` on signoff_15b's build
(``scripts/hold_area.tcl``), and the hold figures are the sign-off runs' of
lane_route_18 and top_route_17, rounded to 0.1 ps. Flat timing of both
levels together, with every lane's SPEF, reads functional hold of +14.0 /
+9.6 / +3.0 ps and shift hold of +19.8 / +12.3 / +3.0 ps at SS / TT / FF,
the same as the top's own reading with the lane views at the 0.1 ps to
which the flat figures are rounded.

-------------------------
10. Saturation threshold
-------------------------

Each lane flags a sample as saturated when it carries the converter's
overrange flag or when one of its components reaches ``THRESHOLD`` in
magnitude (AGAVE-SIC Specification, section 5.3). A converter that clips
without raising its overrange flag is caught only by the threshold, so
``THRESHOLD`` must be set no higher than the magnitude that the converter
delivers when it clips. The reset value 0x7FFF therefore serves a converter
that clips at +/-32767 or at full scale, because it flags +32767, -32767 and
-32768. A clipped sample below the threshold is adapted on as a normal
sample.

This rule holds from release 1.3. In release 1.2 a component was flagged only
above ``THRESHOLD``, so the threshold had to be set at least one below the
clipping magnitude (32766 or lower for a converter that clips at +/-32767),
and the reset value flagged only a component at -32768. A setting made for
release 1.2 still flags every clipped sample in release 1.3, and flags in
addition each component whose magnitude equals it.

-----------------------
11. Testbench figures
-----------------------

The testbench figures of record are given in the following table. They come
from the bench of signoff_15's lane sign-off run (commit a63e68f) and of
signoff_15b's top sign-off run (commit 975de82), whose RTL and bench are
the same, and are recorded in ``runs/signoff.csv``.

==================  ========  =========
Figure              Value     Goal
==================  ========  =========
sample_cycles       18        <= 18
restore_cycles      22        <= 72
reconverge_samples  384       <= 1,024
==================  ========  =========

Each lane pairs its rx and reference streams by count and starts a sample
only when its reference sample has arrived. The restore figure therefore
holds only while rx sample n reaches ``rxk_*`` at most two samples (32.6 ns)
ahead of reference sample n at ``txref_*`` (AGAVE-SIC Interface
Specification, section 2), and each further sample of rx lead adds about
18.3 cycles to it. The transmit reference normally leads the leakage that it
causes, so the reference stream should start first, with ``DELAY`` set lower
by its lead in samples. The reconvergence figure holds for gain steps of up
to 18 dB while the receiver noise at the lower gain state is at least
2 LSB RMS at the rx port (AGAVE-SIC Specification, section 5.9).
``RECONVERGE_LAST`` is an estimate of the figure (AGAVE-SIC Specification,
section 5.9).

------------------------------
12. Estimates through SRAMs
------------------------------

The fakeram7_256x32 macro has only a typical Liberty view, which every corner
reads with a 10 % derate. Every timing figure of a path that starts or ends at
an SRAM pin is therefore an estimate, at every corner and in both modes. This
includes setup and hold at the macro pins, the read-data hold margin into the
lanes at FF, where a real macro is faster than its typical view, and the
clock offset planned on the macro clock pins. The static IR drop uses an
assumed 1.0 mW per macro. A macro view characterized at SS and FF replaces
these estimates, and the block is then timed again.
