=================
Lane placement
=================

----------------
1. lane_place_1
----------------

The first placement of ``agave_lane`` at 0.888 ns met core_clk within the
allowed 5 % of the period, but missed ring_clk by 360 ps:

.. code-block:: text

   group            wns_ps       tns_ps    failing
   core_clk           -5.8        -32.3          9
   rx_clk             96.9          0.0          0
   ring_clk         -360.6     -16065.7         67

The ring node decoded each beat straight from ``ring_in_data``, so 16 gate
levels (about 516 ps) stood between the pin and ``u_ring_node.response_data``
against the 200 ps that the lane may use from an input pin. The ring node now
registers every beat before it decodes it. A hop between lanes is then a
flop-to-flop path, and the ring latency bound grows from 21 to 30 ring_clk
cycles. The input stage has no reset, so that framing after a ring reset still
sees a packet that is already under way.

----------------
2. lane_place_2
----------------

The second placement (commit 18f71e2) is the lane of record. It is given in the
following table against the first.

=================  =============  =============
Figure             lane_place_1   lane_place_2
=================  =============  =============
core_clk WNS (ps)  -5.8           -6.3
core_clk TNS (ps)  -32.3          -24.7
ring_clk WNS (ps)  -360.6         +30.2
rx_clk WNS (ps)    +96.9          +100.9
cells              29,183         29,390
utilization        57.6 %         57.9 %
SLVT share         10.2 %         8.6 %
die (um)           92.72 x 79.92  92.50 x 79.92
=================  =============  =============

The eight remaining core_clk misses are register-to-pin outputs. The worst,
``snap_addr[5]``, has 131 ps from the flop's clock to the pin against 125 ps
(150 ps less the 25 ps uncertainty). The flop's QN drives an INVx1 with 64 ps
of slew into a BUFx6f at the pin. Sizing that inverter or placing the port
flops at their pins is left to timing repair after the clock tree.

The early sign-off run on this database passes sdc, constrained, exceptions and
the tap rule (SIGNOFF PARTIAL, as every early run is).

----------------
3. Not checked
----------------

Clock tree, hold, routing, parasitics and every later stage were not run.
The slacks use ideal clocks.

--------------------------------------------
4. Rounded LMS step and 18-bit filter
--------------------------------------------

The mend of the gain-step arithmetic (runs/bench.rst, section 6) widens the
filter multiplier from 16 x 12 to 18 x 12 bits and the accumulator from 33 to
35 bits, and adds the step's rounding bit as the carry of the coefficient add.
Its cost was judged by placing the lane with ``make lane-place`` on the mended
RTL (arith_place_1, commit 113f00f) against the same stage on the RTL before
it (arith_place_0, commit ba07e23, a separate build of the same flow). Both
figures are given in the following table, with ideal clocks at SS.

=============================  ==============  ==============
Figure                         arith_place_0   arith_place_1
=============================  ==============  ==============
synthesized cells              30,132          31,452
synthesized area (um2)         4,086.5         4,248.2
placed cells                   29,316          30,646
placed cell area (um2)         4,417.2         4,582.0
utilization                    58.5 %          60.6 %
SLVT share                     9.5 %           12.1 %
core_clk WNS / TNS (ps)        -24.8 / -24.8   -35.2 / -38.5
failing core_clk endpoints     1               2
=============================  ==============  ==============

Both core_clk misses are register-to-pin outputs, which the timing ECO after
routing repairs (``dly_wdata[3]`` before, ``dly_wdata[16]`` at -35.2 ps and
``snap_addr[1]`` at -3.3 ps after), and neither lies in the changed logic.
The register-to-register slacks of the arithmetic were read from each placed
database in an OpenSTA session with placement parasitics. The worst slack
into each group of registers is given in the following table.

=======================================  ==============  ==============
Endpoints                                arith_place_0   arith_place_1
=======================================  ==============  ==============
update multiplier, partial products      +12.9 ps        +27.7 ps
filter multiplier, partial products      +20.1 ps        +30.9 ps
coefficient registers (add, saturate)    +35.3 ps        +49.4 ps
accumulator ``estimate``                 +41.8 ps        +28.5 ps
output port registers ``out_i``, q       +44.9 ps        +41.1 ps
step and operands of the coefficient     +118.5 ps       +119.0 ps
add
=======================================  ==============  ==============

The update multiplier is unchanged, so its move of 15 ps shows how far
synthesis and placement alone move a path. Within that spread the carry of
the coefficient add cost nothing that can be seen. The accumulator lost about
13 ps, because its select of the first tap drives 70 register inputs through
two buffers (about 210 ps) before a 35-bit add, and it is now the worst path
of the changed logic:

.. code-block:: text

   u_engine.filter_first[2]$_SDFF_PP0_/QN        70.3
   place1314/Y (BUFx3_ASAP7_75t_L)              218.2
   place1313/Y (BUFx5_ASAP7_75t_L)              326.9
   ... 35-bit add, 15 gates ...
   u_engine.estimate_i[33]$_DFFE_PP_/D          805.8
   slack (MET)                                   28.5

To split the cost, the mended RTL with the filter put back to 16 coefficient
bits (rounded step and monitor kept) was synthesized in a scratch tree by the
same script. It gave 30,310 cells and 4,110.9 um2, so the rounding and the
monitor cost about 24 um2 (0.6 %) and the two filter bits about 137 um2
(3.4 %). By the cell counts of the full mend against the release, most of
the growth is in adder cells (XOR, XNOR, majority), and after placement 931
more cells are SLVT.

The lane outline has been held since RTL freeze (``core_rows`` 299 and
``core_sites`` 1745 in ``flow/agave_lane/setup.tcl``), so the added area
raises the starting utilization beyond the floorplan check's margin of 0.5 %.
``scripts/check_floorplan.tcl``, as CI runs it on each placed lane, gave::

    arith_place_0   PASS utilization: 58.2 % of the core at the floorplan, target 58 %
    arith_place_1   FAIL utilization: 60.3 % of the core at the floorplan, target 58 %

Every other item of the check passed on arith_place_1, and the early sign-off
run on it passed (constrained, sdc, exceptions, placement). The miss stands in
``signoff/pending`` until the outline is grown by about 4 %, which also moves
the top's floorplan.

The clock tree, routing, the timing ECO and sign-off were not run on the
mended lane, so its routed setup margin, which was +1.09 ps at SS on the
release, is not known.
