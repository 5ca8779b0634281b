=================
Lane timing ECO
=================

The lane routed by the full build at commit c3a593a missed one sign-off item
of timing. Its own sign-off run gave:

.. code-block:: text

   fail hold/func/FF: -0.006354 ns (at least 0), sym_start to
        sym_start_q$_SDFF_PN0_/D; 1 of 9365 endpoints miss

The port register of ``sym_start`` is clocked 21 ps later than the mean
core_clk arrival that the input delay counts from, and the path from the pin
is two cells long. Setup on the same path had 25.6 ps at SS, so the fix has
to stay inside a window of about 30 ps.

----------------
1. The stage
----------------

The timing ECO (``flow/lib/eco.tcl``, rules in ``flow/lib/eco.mk``) runs on
``7_route.odb`` of each level, and ``final.odb``, ``final.gds`` and
``final.spef`` are written from its result. Its sessions are listed in the
following table.

==============  ====================================================================
Session         Work
==============  ====================================================================
extract         RCX extraction of the input database into a SPEF
report before   one session for each mode and corner: worst slack, failing
                endpoints and every endpoint within 50 ps
repair          one session for each mode with SS, TT and FF loaded: only the
                failing endpoints are repaired, new cells are legalized with every
                other cell locked, and the wires of the changed nets are removed
route           incremental global route of the nets without wires, detailed route,
                fill; a second attempt follows only after DRT-1231
report after    as before, on ``7_eco.odb``, with the summary table ``eco.txt``
==============  ====================================================================

A level with no failing endpoint passes through. ``7_eco.odb`` is then a copy
of ``7_route.odb``, and ``eco_route.txt`` says so.

The report sessions agreed with sign-off to the hundredth of a picosecond on
every mode and corner (func FF hold -6.35 ps, shift SS setup 2.76 ps, func SS
setup 5.41 ps). They read the SPEF ahead of the constraints, because the
input and output delays count from the register nearest the mean clock
arrival at the loaded corner. A session with three corners loaded picks one
register for all of them (``u_engine.rescaled_i[25]`` in place of
``gain_table[176]``), and read the same hold path 1.0 ps better. The flow's
own final report, with SS and FF loaded, reads -6.4 ps of hold at FF on the
``dly_rdata`` port registers, which sign-off passes. The repair therefore
takes each failing endpoint's slack from the single-corner reports and
corrects its own readings by the difference.

The stage reads a copy of the kit's Liberty in which the clock gate's arcs
carry no ``when`` condition. With the stock files and scan_en held at 1,
OpenSTA timed 3,161 hold endpoints of the lane in shift; with the copy it
timed 4,719, as sign-off does.

----------------
2. lane_eco_1
----------------

The repair session first called ``repair_timing``'s endpoint functions.
``rsz::repair_setup_pin`` stopped with signal 11 in the capacitance check
until the limits had been reported once. ``rsz::repair_hold_pin`` gave up
with RSZ-0064 at a 10 ps margin, since setup allowed less, and the session's
reading of the endpoint then moved by 4.9 ps with no cell changed. The cause
was not traced further (the resizer estimates the nets it touched again). The
hold repair was rewritten as plain ``insert_buffer`` and ``replace_cell``
steps: a buffer goes in front of the endpoint, and the slowest of BUFx2 in
SLVT and LVT that leaves setup 2 ps is kept. A second buffer would have
broken setup and was taken out again.

One BUFx2_ASAP7_75t_L was added and two nets lost their wires. Detailed
routing on four threads started at 173 violations, ended clean after the
fourth iteration and took 30 minutes. The stage's own reports after the ECO
gave func FF hold +1.01 ps and func SS setup 2.80 ps.

Sign-off's timing checks (``signoff run signoff/agave_lane.toml --only
timing``, output in ``signoff_lane``) passed every slack item but failed
parasitics:

.. code-block:: text

   fail SS: 1 of 32533 loaded nets have no or partial parasitics (unrouted or
        open?): hold_eco_func_1_net4634

The new buffer sat in the row below its flop, so both pins of its output net
lay in one routing cell. The incremental global route gives such a net no
guide, and detailed routing left it open without a message. The route
session now gives every local net without a guide the M1 and M2 guides that
a full global route writes for it.

----------------
3. lane_eco_2
----------------

The stage ran again from the start with the local-net guides (``make
lane-final`` on the copied ``7_route.odb``) and took 39 minutes, 31 of them in
detailed routing, which again went from 173 violations to none. The new net
was routed, and sign-off's timing checks (``--only timing``, output in
``signoff_lane_2``) passed parasitics and every slack item. The figures of
sign-off before the ECO (the build's own run) and after it are given in the
following table, in picoseconds.

==============  =======================  =======================
Item            before (7_route)         after (lane_eco_2)
==============  =======================  =======================
setup, func     5.41 / 41.11 / 61.08     2.80 / 41.11 / 61.08
SS / TT / FF
hold, func      9.38 / 4.50 / -6.35      12.01 / 4.57 / +1.01
SS / TT / FF
setup, shift    2.76 / 44.44 / 59.98     2.72 / 44.44 / 59.83
SS / TT / FF
hold, shift     24.53 / 14.09 / 8.12     24.32 / 14.25 / 8.32
SS / TT / FF
failing         1 (hold/func/FF)         0
endpoints
cells           32,509                   32,510
cell area       4,710.8 um2              4,710.9 um2
==============  =======================  =======================

The repaired endpoint ended at +3.93 ps of hold at FF and +5.49 ps of setup
at SS, against +2.91 and +3.61 ps estimated by the repair session before
routing. The worst hold at FF is now ``ref_data_q[20]`` at +1.01 ps, which
was at +0.27 ps before and was not touched. The rows of ``signoff/pending``
for the lane's slack, which named the misses of lane_route_3, are removed,
since nothing fails under them.

A second sign-off run on the same layout (``--only
placement,routing,antenna,drc,lvs``, output in ``signoff_lane_layout``)
passed placement, routing, DRC and LVS, and found no antenna rules in the
kit.

The flow's final report still reads -6.4 ps of hold at FF on the
``dly_rdata`` port registers, with SS and FF loaded together (section 1).

----------------
4. Not checked
----------------

- The top's ECO rules are written and pass ``make -n top``, but have not
  run: the top's routed database of the same build was not ready in time.
- The setup branch (``rsz::repair_setup_pin`` on failing endpoints) ran only
  on a test database with global-route parasitics, and no retry after
  DRT-1231 has been needed yet.
- A repair of a hold endpoint at an output port has not been met.
- The clock slew at TT (94.0 ps on 71 register clock pins against 60 ps) is
  the clock tree's and fails before and after the ECO.
- The other sign-off checks (function, logic, power, IR and the project's own
  scripts) were not run on the ECO'd lane.

----------------
5. lane_eco_3
----------------

In signoff_2 the stage ran on lane_route_5, which missed setup at SS on 20
input port registers (-8.1 ps) and 7 scan inputs (-20.1 ps). The setup branch
resized one hold buffer to SLVT in each mode's session, and every mode and
corner met timing after routing (setup +0.6 ps func and +0.2 ps shift at SS,
hold +4.8 ps at FF), which sign-off confirmed.

The ECO'd lane of signoff_2 (lane_route_5) met timing but still had 22 pins
over the 320 ps slew limit, from the routed wires of three nets:

.. code-block:: text

   fail slew/func/SS: 22 pins over; worst clone2391/B 0.3404 ns (at most 0.32)

The functional repair session now counts slew violations and, when there are
any, steps each violating pin's driver up to the next larger cell of its
function and flavour, up to three rounds. repair_design was tried first and
stopped on the extracted parasitics:

.. code-block:: text

   [ERROR EST-0104] inconsistent parasitics state

The repair session alone was run on lane_route_5's routed database as a
scratch run (lane_eco_3). It upsized one buffer (place1692, BUFx5 to BUFx8)
and the slew violations fell from 22 to 0 in its own reading. Routing and
sign-off of that change were not run.

----------------
6. lane_eco_4
----------------

The lane of signoff_5 (lane_route_8) missed setup at SS after detailed
routing on four output ports toward the snapshot SRAM, which the ECO skips
since ``rsz::repair_setup_pin`` stops with signal 11 on a port endpoint. The
ECO now steps the cells of such a path up in size, from the port back to
the launching register, and then tries each in SLVT, keeping a step only
where it gains setup and leaves hold at or above zero. Its repair session
alone was run on that routed database as a scratch run (lane_eco_4):

.. code-block:: text

   setup  SS     -8.62 ->    19.49  (other check    44.50)  snap_wdata[16] from snap_wdata[16]$_SDFFE_PN0P_/QN
   setup  SS     -1.40 ->    20.88  (other check    44.00)  snap_wdata[22] from snap_wdata[22]$_SDFFE_PN0P_/QN
   setup  SS     -1.02 ->     9.37  (other check    46.57)  snap_wdata[5] from snap_wdata[5]$_SDFFE_PN0P_/QN
   setup  SS     -0.73 ->     9.50  (other check    44.56)  snap_addr[6] from snap_addr[6]$_SDFFE_PN0P_/QN

It resized four inverters (x1 to x2), two port registers and three output
buffers to SLVT. These are the session's own readings with the changed nets
on placement estimates; routing and sign-off of the change were not run.

----------------
7. lane_eco_5
----------------

In the lane of signoff_5 the shift-mode hop from scan_in[0] into
u_engine.u_tap_line.entry[24] read +2.7 ps of setup in the repair session
and -35.7 ps once routed and extracted. A path report on the routed
database (shift, SS) showed five hold buffers behind scan_in_0_buffer1771,
whose net still carried the 60 um wire to the flop (9.1 fF). In the repair
session the nets on both sides of an added buffer had lost their extracted
parasitics and had no estimate either, so the first buffer made the path
faster (hold -22.1 to -28.0 ps at SS) and the loop went on to five. The
repair now estimates both nets of each added buffer from the placement after
every change, and keeps a candidate only with 8 ps of setup left, the same
margin as the setup repair. With that, one buffer read +12.7 ps of hold at
SS and +5.6 ps at FF, and the second brought the hop to +15.4 ps of hold at
FF with 9.0 ps of setup.

The whole ECO stage of commit 0e0fa40 was then run on lane_route_8's routed
database as a scratch run (lane_eco_5: repair, incremental route of the 34
changed nets in 36 minutes, extraction, single-corner reports). Its own
summary:

.. code-block:: text

   16 cells changed, 34 nets routed again.

   mode   corner check     before_ps  failing     after_ps  failing
   func   FF     setup         54.41        0        58.89        0
   func   FF     hold         -13.18        1         2.25        0
   func   SS     setup        -10.45        8         1.09        0
   func   SS     hold         -11.87        1        16.52        0
   func   TT     setup         31.41        0        37.64        0
   func   TT     hold         -13.46        1         6.47        0
   shift  FF     setup         96.29        0        93.87        0
   shift  FF     hold         -15.18        3         1.64        0
   shift  SS     setup         20.62        0        14.96        0
   shift  SS     hold         -22.08        1        21.04        0
   shift  TT     setup         69.70        0        66.42        0
   shift  TT     hold         -15.81        1         7.14        0

These are the flow's readings on the extracted parasitics; the sign-off
command was not run on this database.
