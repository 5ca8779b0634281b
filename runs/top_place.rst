=================
Top placement
=================

----------------
1. top_place_1
----------------

The first placement of ``agave_top`` used views of the placed lane, written one
corner per session. It showed three faults in the flow:

- The lane's timing model carried a 930 ps clock-tree path from the
  unbuffered lane, and the top subtracted it from every output arc, so
  ``out_valid`` read -804 ps and every lane-to-top slack was about 900 ps too
  optimistic. On a lane without a tree that path is now set to zero, and
  ``out_valid`` reads 88 ps, as in the lane itself.
- Global placement counted the keep-out blockage into every fence and
  diverged (GPL-0304). The blockage is lifted for global placement only and
  restored before repair. The keep-out has no rows, so nothing is placed in it.
- ``repair_design`` skipped ``scan_mode`` and ``scan_en`` under case analysis,
  which left 3 ns slews. It now runs with them released and holds them again
  afterwards, and the electrical report went from over 100 violations to 0.

A global-route estimate gave no overflow on any layer, with 369,825 um of wire.

----------------
2. top_place_2
----------------

The second placement (commit 18f71e2) used the lane of lane_place_2. It is
given in the following table against the first.

======================  ===========  ===========
Figure                  top_place_1  top_place_2
======================  ===========  ===========
core_clk WNS (ps)       +168.6       +187.5
into lanes WNS (ps)     +265.0       +354.1
out of lanes WNS (ps)   +434.9       +444.4
SRAM WNS (ps)           +553.1       +546.2
top cells               20,307       20,446
die (um)                448.96 x     448.09 x
                        224.48       224.05
======================  ===========  ===========

The channels between lanes are 9.98 to 10.03 um, the centre column 47.99 um and
the spine 54.2 um. The worst path into the lanes starts at one
``lane_sym_start`` flop that drives all eight lanes from the west end, because
synthesis merged the eight copies. It meets setup, but its slew at
``u_lane_3/sym_start`` is 358 ps, so the copies must be kept apart before the
clock tree.

The early sign-off run on this database passes lock, placement, constrained and
exceptions. Its sdc check fails only on the locked limits' port names
``rx?_*`` and ``out?_*``, which match no port because the tool reads only ``*``
as a wildcard. The same budgets stand per lane in ``signoff/agave_top.toml``,
and the item is listed in ``signoff/pending``.

----------------
3. Not checked
----------------

Clock trees, hold, routing, IR drop and every later stage were not run. Scan
chains are not stitched. Slacks use ideal clocks and the placed lane's views.
