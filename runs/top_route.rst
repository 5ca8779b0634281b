=================
Top routing
=================

----------------
1. top_route_1
----------------

The first routing of the top used the clock tree of top_cts_8 and views of a
lane whose chains started on ring_clk flops. Its global route ran the router's
extra iterations at about a minute each (50 allowed) without clearing the
overflow, and was stopped after 15 minutes. The shift constraints then showed
that chains must start on core_clk flops, and the top was rebuilt on the final
lane.

----------------
2. top_route_2
----------------

The final lane came out one site pair narrower, so the top was floorplanned
again. The power grid stage then stopped:

.. code-block:: text

   [WARNING PSM-0039] Unconnected instance TAP_TAPCELL_ROW_757_3_13403/VSS at
                      location (233.874um, 206.820um).
   [ERROR PSM-0069] Check connectivity failed on VSS.

The row under the keep-out ended 0.1 um below it, and the grid cut that row's
rails where the straps stop at the keep-out, leaving one tap without ground.
Rows that end within the halo below the keep-out are now split around it like
the rows that cross it.

With the own core_clk trunk (top_cts_9) the global route again ran round after
round of ten iterations, dropping the double-spacing rule of one clock net per
round, and had dropped three of twenty after 20 minutes. A two-iteration route
in a scratch session gave the overflow by layer:

.. code-block:: text

   Layer   Resource    Demand    Usage (%)   Total Overflow
   M2      1025941     159131    15.51%      2039
   M4       982034     140842    14.34%      4508
   M6      1266407     197177    15.57%      5423
   Total   7377035    1067089    14.47%     12701

The overflow lies on the horizontal layers along the spine, which carries every
top signal, the hold buffers and the chains under the M6 straps. At a 5 %
capacity reduction in place of the platform's 25 % the same route gave 2,684.
The top now routes with 5 %, with every clock spacing rule dropped at once, and
keeps its route after ten iterations (1,692 overflows, 1,421 of them on M6) for
detailed routing to resolve.

The repair stage after global routing then ran ``repair_design`` on the
routed estimates of 34,498 nets, and its first pass had not ended after 12
minutes. The top now skips the repair after global routing and keeps that of
the clock tree and shift hold stages.

----------------
3. top_route_3
----------------

Without the repair after global routing, the route's own timing report
showed what the shift hold stage had done on the top:

.. code-block:: text

   group            wns_ps       tns_ps    failing
   core_clk         -662.8     -69396.9        212
   path_delay       -235.3      -6179.5         74

The shift constraints time the paths from the ref_clk FIFO words into the
core_clk read registers for hold across the two trees, which differ by up to
300 ps in shift, and the stage had strung up to fifteen buffers on each
(``hold15633`` to ``hold15646`` on one path). Those paths end on functional
data inputs, which take nothing while the chains shift. The top's shift hold
stage now leaves the repair to the clock tree stage, and the top's shift hold
misses on such paths stand as found in its sign-off. Detailed routing was
stopped and started again from the clock tree database.
