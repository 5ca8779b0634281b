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
