=====================
Hand-off views
=====================

--------------
1. handoff_1
--------------

``make handoff`` was run on the databases of lane_route_3 and top_route_4,
with the flow stages held (``make -o`` on the final databases and the lane
views), on two jobs. It wrote every view and read each one back in 1 minute
45 seconds. No view failed to load. The read-back is given in the following
table.

=============================  =========================================
Check                          Result
=============================  =========================================
LEF, OpenROAD                  block 463.644 x 231.822 um, 941 signal
                               pins, VDD and VSS, keep-out open
Liberty SS, TT, FF, OpenSTA    943 pins each, equal to the LEF
GDS, KLayout                   top agave_top, 169 cells, 8 lanes and 16
                               SRAMs placed, outline equal to the LEF, no
                               mask shape in the keep-out
top, func, SS                  +51.19 ps setup, sign-off +51.19 ps
lane, func, SS                 -0.16 ps setup, sign-off -0.05 ps
top and lane, shift, SS        +1,785.4 ps and +2.6 ps setup
=============================  =========================================

Two faults were found on the way. The bloated abstract obstructed all layers
over the whole outline, keep-out included, although the chip places its
monitor and sensor there. The hand-off step now cuts every obstruction around
the keep-out, and the read-back checks both the LEF and the GDS there:

.. code-block:: text

   before   LAYER M7 ;  RECT  0 0 461.484 231.822 ;
   after    LAYER M7 ;  RECT  0.000 0.000 211.822 231.822 ;
                        RECT  251.822 0.000 461.484 231.822 ;
                        RECT  211.822 0.000 251.822 206.822 ;

The lane's TT timing view in ``build/agave_top/lane_views`` was that of
lane_route_1 (area 4,694.6 um2 against 4,715.7 um2), because no stage of the
top reads TT and so none rebuilt it. It was written again from lane_route_3
before handoff_1, and the hand-off TT view now depends on it. The top's
sign-off reads this file at TT, and the build held the old view, so the TT
figures of the top_route_4 sign-off are to be run again.

The timing sessions also show that the register that the port budgets count
from depends on the tool. With the routed database loaded the lanes and
SRAMs are left out, so core_clk counts from a top register at 337.6 ps at SS
and rx_clk_k from its port. In OpenSTA alone, as in the sign-off, core_clk
counts from ``u_lane_2/core_clk`` at 354.8 ps and rx_clk_k from the lane
pin. The timing views were written in the first kind of session.

Hold was reported but not compared, because the sign-off records one slack
per level. At SS the read-back gave -29.6 ps func hold on the lane against
-21.8 ps in its sign-off, and +19.2 ps on the top against -0.2 ps.

Each check was seen to fail on a bad input: a LEF cut short after 20 kB
(``ODB-0292``), the lane GDS given as the top (top cell agave_lane), a lane
SPEF cut short (syntax error at line 955,740), and before their views
existed, the TT and FF Liberty files.

---------------------------
2. Top floorplan check
---------------------------

``make check-floorplan-top`` reads ``build/agave_top/3_pdn.odb`` of
top_route_4 and took 3 seconds. It passed its 22 checks: macro placement,
pins of all 24 macros on their layers' tracks (3,688 pins), lane and SRAM
orientation, pin channels, SRAMs in the spine under their lanes, channels,
the centre column, the keep-out on every layer, and both supplies on M1, M2,
M5, M6 and M7 with their pins on M7 and straps over every macro.
``make check-floorplan-top-faults`` plants a turned SRAM, a lane half a site
off its tracks and an open M3 in the keep-out, and the check fails with:

.. code-block:: text

   FAIL macros/legal: 24 macros, 1 illegal {u_lane_2 overlaps u_sram_delay_2.u_macro}
   FAIL macros/grid: 3688 macro pins checked, 368 off their layer's tracks
   FAIL macros/orientation: 1 faults {SRAM pair of lane 2 (R180 and R0, wanted MY and R0)}
   FAIL macros/spine: 1 SRAMs out of place {u_sram_delay_2.u_macro (outside the spine)}
   FAIL keepout/layers: 1 layers open in the keep-out M3

Scan chains are stitched after placement, so the floorplan mode does not
follow them.

--------------
3. handoff_3
--------------

``make handoff`` was run in signoff_9's clone after its ``make signoff`` had
ended, on the final databases of lane_route_12 and top_route_12, beside the
top's release run. No flow stage ran again (every stamp was unchanged); it
wrote the views and read each one back, and ended with status 0. The
read-back:

=============================  =========================================
Check                          Result
=============================  =========================================
LEF, OpenROAD                  class BLOCK, 463.644 x 231.822 um, 941
                               signal pins, VDD and VSS, 0 layers
                               obstructed in the keep-out
Liberty SS, TT, FF, OpenSTA    943 pins each, equal to the LEF
GDS, KLayout                   top agave_top, 166 cells, 8 lanes and 16
                               SRAMs placed, outline equal to the LEF, no
                               mask shape in the keep-out
top, func, SS                  +105.11 ps setup, sign-off +105.11 ps
lane, func, SS                 +1.09 ps setup, sign-off +1.09 ps
top and lane, shift, SS        +1,571.71 ps and +5.53 ps setup
=============================  =========================================

The port budgets of the top's netlist count, at SS, from
``u_reference_channel_5.u_fifo.rd_gray[2]`` (core_clk, 425.6 ps),
``u_reference_channel_2.u_fifo.entry[7][17]`` (ref_clk, 328.0 ps),
``u_ring_node.request_data[3]`` (ring_clk, 438.2 ps), each lane's rx_clk
pin (73.7 to 113.9 ps) and ``scan_lockup_3_33880`` in shift (631.8 ps).

--------------
4. handoff_4
--------------

``make handoff`` was run in signoff_10's clone once the top's sign-off
run of the second pass had ended, on the final databases of lane_route_13
and top_route_14, beside the project's checks and the top's release run.
No flow stage ran again; it wrote the views and read each one back, and
ended with status 0. The read-back:

=============================  =========================================
Check                          Result
=============================  =========================================
LEF, OpenROAD                  class BLOCK, 463.644 x 231.822 um, 941
                               signal pins, VDD and VSS, 0 layers
                               obstructed in the keep-out
Liberty SS, TT, FF, OpenSTA    943 pins each, equal to the LEF
GDS, KLayout                   top agave_top, 166 cells, 8 lanes and 16
                               SRAMs placed, outline equal to the LEF, no
                               mask shape in the keep-out
top, func, SS                  +72.51 ps setup, sign-off +72.50 ps
lane, func, SS                 +1.09 ps setup, sign-off +1.09 ps
top and lane, shift, SS        +1,568.37 ps and +5.53 ps setup
=============================  =========================================

The port budgets of the top's netlist count, at SS, from
``lane_ref_data[57]`` (core_clk, 425.9 ps),
``u_reference_channel_2.u_fifo.entry[5][20]`` (ref_clk, 327.9 ps),
``u_ring_node.request_addr[0]`` (ring_clk, 425.9 ps), each lane's rx_clk
pin (73.7 to 112.4 ps) and ``scan_lockup_3_33880`` in shift (638.1 ps).

--------------
5. handoff_5
--------------

``make handoff`` was run in signoff_11's clone once ``make signoff`` had
ended, on the final databases of lane_route_14 and top_route_15, beside the
top's release run. No flow stage ran again; it wrote the views and read
each one back, and ended with status 0. Every read-back line equals
handoff_4's (section 4): the LEF (class BLOCK, 463.644 x 231.822 um, 941
signal pins), the three Liberty views (943 pins each), the GDS (166 cells,
8 lanes and 16 SRAMs placed), top func setup +72.51 ps against sign-off's
+72.50 ps, lane func setup +1.09 ps against +1.09 ps, shift setup
+1,568.37 ps at the top and +5.53 ps in the lane. The views themselves
equal handoff_4's byte for byte (LEF, Liberty, SDC and netlists), except
for dates: the SPEF files differ only in their ``*DATE`` line, and the GDS
only in the date fields of its BGNLIB record and its 165 BGNSTR records,
read record by record.

--------------------------------
6. handoff_eco1_1 (release 1.3)
--------------------------------

``make handoff-eco1`` wrote ECO 1's views into
``build/eco1/root/build/handoff`` from the ECO's lane (eco1_lane_3) and the
released top with the ECO's lane views, on signoff_11's build. Every
read-back passed: the views (7 passed), the GDS (7 passed) and the timing
of both netlists in both modes (3 passed each). Top func setup read +72.51
ps against sign-off's +72.50 ps, and lane func setup +0.97 ps against
+0.97 ps.

Its first call stopped after the views and their checks had passed, since
it asked the tree's make for ``handoff``, which now calls ``handoff-eco1``
again. The rule now asks for ``handoff-views handoff-checks``, and the
second call passed.

--------------------------------
7. handoff_6 (signoff_15b)
--------------------------------

``make handoff`` ran on signoff_15b's build (``signoff.rst``, section 16)
after the top's sign-off run and ``make checks`` had ended, from 23:14 to
23:20 UTC. Every read-back passed: the views (7 passed: the LEF's outline
of 463.644 x 231.822 um, 2 supply and 941 signal pins, an unobstructed
keep-out, and 943 pins in each Liberty view matching the LEF), the GDS (7
passed: 8 lane and 16 SRAM placements) and the timing of both netlists in
both modes (3 passed each). Top func setup read +128.28 ps against
sign-off's +128.28 ps. The lane's func setup read +3.19 ps against the
sign-off run's worst setup of +2.29 ps, which is its shift figure
(difference +0.89 ps, inside the check's 2 ps).

--------------------------------
8. handoff_7 (signoff_16)
--------------------------------

``make handoff`` ran on signoff_16's build (``signoff.rst``, section 17),
the build of release 1.4, from 05:40 to 05:46 UTC, after the top's sign-off
run and beside that build's ``make checks`` and the top's release run. It
ended with status 0, and every read-back passed, with the same result
files as handoff_6 (views 7 passed, GDS 7 passed, timing 3 passed for each
netlist and mode; top func setup +128.28 ps, sign-off +128.28 ps). Against
handoff_6's, the LEF, the three Liberty views, both netlists and the clock
reports are the same files byte for byte. The top's SPEF differs only in
its ``*DATE`` line, and the GDS in its record dates: KLayout's LayoutDiff
found its 170 cells and their shapes identical to handoff_6's.
