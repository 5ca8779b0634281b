==============================
ECO 1: layout of both levels
==============================

ECO 1 (release 1.3) changes the detector's threshold test
(``runs/eco1_function.rst``). It is taken on the routed databases of
release 1.2, signoff_11's lane (lane_route_14) and top (top_route_15), by
the rules of ``eco/eco1/eco1.mk``. The ECO's databases are written in
``build/eco1/root``, a copy of the release's sources with the patches of
``eco/eco1`` applied, in which the release's own flow scripts and make
rules run.

---------------
1. The patch
---------------

The stage runs in the following order.

=================  ===========================================================
Step               Work
=================  ===========================================================
changed registers  Yosys reads the release and the patched RTL alike and
                   matches them by name (``eco/eco1/changed.tcl``). The
                   signals that stay unproven are followed forward to the
                   registers that they reach.
synthesis          the release's synthesis rule, run on the patched RTL
plan               ``eco/eco1/cone.py`` takes the fan-in cone of each changed
                   register's data pin from the new netlist, down to
                   registers, ports and constants, and names the release
                   nets that it reads by their flops
patch              ``eco/eco1/patch.tcl`` on the release lane's
                   ``final.odb``: new cells, the data pin moved to the new
                   cone, the old cone swept gate by gate as it loses its
                   last load, the new cells placed and sized, every release
                   cell locked, the wires of every changed net removed,
                   and, for the held routing, the access points of every
                   pin written
route              ``flow/lib/eco.tcl``, the timing ECO's routing session
                   (``ECO1_ROUTING = release``, eco1_lane_1 to 4), or
                   ``eco/eco1/route.tcl`` (``ECO1_ROUTING = held``,
                   eco1_lane_5 and 6): every routed net held as special
                   wiring while the changed nets are globally routed and
                   detail-routed for 20 rounds; the held nets beside the
                   violations left freed and routed to the end; then
                   rounds of a check with every net plain (the router's
                   rule checker, against its count on release 1.2's
                   lane) and a repair of the checked nets with the others
                   held, in two sessions as before; a last session with
                   no net held unless the last check was clean; fill
timing ECO         the release's own sessions on the routed patch: extraction,
                   reports at each mode and corner, repair of the failing
                   endpoints only, final views, GDS and the lane's views
=================  ===========================================================

The RTL equivalence run left four signals unproven, ``above_i``,
``above_q``, ``below_i`` and ``below_q`` of ``u_engine.u_detector``, and
all four reach one register:

.. code-block:: text

   Found 12023 $equiv cells in equiv:
     Of those cells 12019 are proven and 4 are unproven.
   RTL signals unproven 4
   endpoints changed 1
     u_engine.detect_over$_SDFFE_PN0P_/D
   cells to add 210
   release nets reused 32

The new cone has 210 cells (25 MAJx2, 23 XNOR2x2, 15 XOR2x2 and the
comparators' and-or logic). It reads 83 release nets, 32 of them inner nets
of the release netlist whose logic the new netlist has as well. The sweep
removed the 128 gates that only the old cone used, all of them synthesis
gates, from a 7.2 x 6.2 um patch of the lane.

---------------------------------
2. Placement and routing attempts
---------------------------------

The patch was placed and routed four times on the same plan. Each routing
session started from the same release database and routed clean, and each
ended with no start cell moved. The figures of the sign-off command's
``frozen`` and ``goals`` checks on the routed databases (a configuration
copy pointed at each database, in ``build/eco1_try``, run with ``--only
frozen,goals``) are given in the following table, together with the setup
slack at ``u_engine.detect_over``.

============  ==========================================  =========  ========  ============  =================
Run           Placement of the new cone                   Cells      Nets      Violations    detect_over setup
                                                          added      rerouted  (iterations)  at SS (ps)
============  ==========================================  =========  ========  ============  =================
eco1_lane_1   means of the pins that each cell connects   210        695       3,250 to 0    -73.49 routed
              to, spread over 70 x 35 um, sizes as            (7)
              synthesized
eco1_lane_2   as eco1_lane_1, then sized at placement     227        n/a       stopped       +104.6 estimated
eco1_lane_3   inside the old cone's box with 3 um of      228        677       3,271 to 0    passes (no path
              margin (13.5 x 12.4 um), sized at                                (7)           within 50 ps)
              placement
eco1_lane_4   as eco1_lane_3 with one site of padding     227        657       3,327 to 0    not timed
              on each side of every new cell                                   (5)
eco1_lane_5   as eco1_lane_3; routed with every other     228        506       3,215 to 14   passes (no path
              net held (section 2.1)                                           (20), then    within 50 ps)
                                                                               to 0
eco1_lane_6   as eco1_lane_5, on a rebuilt release lane   228        510,      as            not timed
              (section 2.2); then a plain session,                   then      eco1_lane_5,
              or checked repairs                                     710       then 138
                                                                               to 0
eco1_lane_7   as eco1_lane_6, repairs in two sessions     228        515       4 to 0,       not timed
              (section 2.3); then the rule checker as                (repair   then 67 to
              the check; stopped in the first repair                 1)        14, stopped
eco1_lane_8   eco1_lane_7's first repair, the clock       228        548       34 to 0,      not timed
              trunk freed only when named (section 2.3)              (repair   then 44 to
                                                                     1)        7
eco1_lane_9   eco1_lane_8's second repair, held nets      228        557       4 to 0,       not timed
              freed only when named (section 2.3)                    (repair   then 26
                                                                     2)        to 0
============  ==========================================  =========  ========  ============  =================

eco1_lane_1 placed each new cell at the mean of the pins that it connects
to. The cone's inputs lie across the lane (the sample registers of the
engine and the THRESHOLD register), so the cone spread over 70 x 35 um. It
routed clean in 2,271 s, and the timing ECO's first report read:

.. code-block:: text

   setup    -73.49  u_engine.detect_over$_SDFFE_PN0P_/D from u_engine.sample_q[0]$_DFFE_PP_/QN

The cone came from synthesis in its mapped sizes, and its comparisons are
ripple chains of ten MAJx2 cells (about 40 ps each at SS). The timing ECO's
setup repair (``rsz::repair_setup_pin``) then stopped the session:

.. code-block:: text

   Signal 11 received
    2# sta::Network::isTopLevelPort(sta::Pin const*) const
    3# rsz::Rebuffer::rebufferPin(sta::Pin const*)
    4# rsz::BufferMove::doMove(sta::Path const*, float)

The routing rule's retry line of this run also had a fault: written as
``cd ... && A || cd ... && B``, it ran the DRT-1231 retry after a
successful route, and that session truncated ``eco_route.txt`` before it
stopped on the missing DRT-1231. The rule now groups the two sessions,
and the run's report was restored from a scratch tree that had routed the
same database (equal MD5) with the same session.

The patch now sizes the new cone before routing (``patch.tcl``, timing of
the new cone). Every release cell is held (``set_dont_touch``), every
release endpoint is set aside by a false path for that session only, and
``repair_design`` and ``repair_timing -setup -setup_margin 50`` work on the
patched endpoint alone. The margin covers the 37 ps by which the routed
cone of eco1_lane_1 read worse than its placement estimate (-73.5 against
-36.2 ps). eco1_lane_2 did this on the spread placement (-36.2 to +104.6
ps estimated, 17 buffers, 71 cells resized, 70 of them to SLVT) and was
stopped during routing, once the cone's extent was seen.

eco1_lane_3 holds each new cell inside the box of the 128 removed cells,
widened by 3 um, where the sweep freed the sites and the old cone's wires.
The cone then lies within 13.5 x 12.4 um. Its estimate before sizing was
-13.6 ps, and +103.6 ps after (18 buffers, 63 cells resized, 62 of them to
SLVT). It routed clean in 2,171 s, and no endpoint failed afterwards, so
the timing ECO passed it through unchanged:

.. code-block:: text

   228 cells changed, 335 nets routed again.
   No cell changed: 7_eco.odb is 7_route.odb unchanged.

eco1_lane_4 was a scratch run beside eco1_lane_3 (``build/eco1dev``, a
copy of ``patch.tcl`` with ``set_placement_padding -left 1 -right 1`` on
each new cell), to see whether room beside the new pins spares the
neighbours. It moved 20 nets fewer.

None of the first four meets the ECO's own bound of 640 rerouted nets,
set before the first layout run at twice the 317 nets that the plan's patch
connected or cut. The detailed router, starting from some 3,300
violations, moves about as many routed nets beside the patch as the patch
itself changes: its repair rips up every net in a region with a
violation.

2.1 Routing with the other nets held
------------------------------------

eco1_lane_5 keeps eco1_lane_3's patch and replaces its routing session by
``eco/eco1/route.tcl``. Each routed signal net is held: its wires and vias
(read path by path) and its patches (the RECT entries of its wire, read
from a DEF of the same database, since the database's Tcl interface gives
none) are copied to special wiring of the same net, its own wire is
detached from it, and the net is marked special. The router then sees
31,970 special nets as fixed shapes and routes only the 335 patched nets.
Afterwards the special wiring is removed and each net's own wire is
attached again. Each session compares every held net's wire (entry count
and every shape) before and after, and reports how many changed.

Four faults were met on the way, each in a trial on a scratch copy of the
patched database or in the first run of the rule:

- The router reads every net's global-route guides and stopped on those
  of the special nets (``[ERROR DRT-0218] Guide is not connected to design``).
  A held net's guides are now kept aside and put back with its wire.
- After routing, the router stopped with signal 11 in
  ``drt::io::Writer::updateDbAccessPoints`` (``odb::dbITerm::setAccessPoint``),
  writing access points for pins on special nets. The patch step now
  writes every pin's access points (``pin_access``) while all nets are
  plain ones, and the routing sessions read them (``detailed_route
  -no_pin_access``). Called in the routing session itself, ``pin_access``
  was followed by a detailed route of all 32,303 nets as plain ones (the
  router kept the design that it had read for pin access, before any net
  was held), so the access points are written in the patch's session.
- The router destroys the wires of special nets: the first run of the
  rule found every held net without its wire afterwards. The held nets'
  wires are now detached while the router runs.
- The first pass's count of violations stopped falling at 14 to 40 after
  about 20 rounds, all of them shorts on M2 between a patched net and a
  held one beside the new cells. A patched net there cannot get by
  without moving a held one.

The routing therefore runs in two sessions. The first holds every routed
net and stops after 20 rounds, from 3,215 violations to 14. Every held net
that a remaining violation names, or whose wiring comes within 0.1 um of
its box, is freed: 64 nets. The second session holds the other 31,904 and
routes the 399 free nets to the end, from 123 violations to 0. No held net
changed in either session:

.. code-block:: text

   228 cells changed.
   First pass: 31968 nets held (576917 wire and via shapes, 52772 patches), 290188 guides kept aside.
   335 nets routed, 20 rounds: 14 violations left.
   Held nets freed for the second pass: 64.
   Held nets whose wires changed: 0.
   Second pass: 31904 nets held (570457 wire and via shapes, 52245 patches), 287384 guides kept aside.
   Nets routed: 399.
   Held nets whose wires changed: 0.

The sign-off command counted 506 rerouted nets on that database (the
frozen and goals checks on a configuration copy pointed at it, as above),
against the bound of 640. It counts 107 nets more than the 399 that the
router drew; the sweep's destroyed nets and the new cone's new nets are
among the nets that the patch changes without routing, and the count was
not broken down further. The first session took 1,545 s and the second
285 s, against 2,171 s for eco1_lane_3's single session.

The lane's sign-off run on that layout (after the release's timing ECO,
which found no failing endpoint: setup +1.21 ps at SS before repair) then
failed routing and drc, and was stopped:

.. code-block:: text

   FAIL  routing      5 of 7 items passed, 314 s
           fail rules/Corner_Spacing/M2: 5 in .../routing/violations.txt: _00626_ and net1056 at 72.353 44.685 um, ...
           fail rules/Corner_Spacing/M3: 30 in .../routing/violations.txt: _00625_ and _22107_ at 70.479 46.061 um, ...
   FAIL  drc          3 of 5 items passed, 862 s
           fail rule/M2.S.6: 1 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (44.92, 48.73) in agave_lane; ...
           fail rule/M3.S.6: 15 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (51.87, 55.72) in agave_lane, ...

Each of the 35 pairs has one net that the second session routed (read
against its list of free nets), and some lie more than 10 um from the patch, on the
patched nets that reach the cone's inputs across the lane. The router does
not hold a routed net to the corner-to-corner spacing of M2 and M3 against
special wiring. A third session was therefore added: it holds no net and
lets the router check and repair the whole lane with every net a plain
one. On the second session's database it read 131 violations after its
first round, 131 after the next two and 23 after the fourth, and ended
with none:

.. code-block:: text

   Third pass: 0 nets held (0 wire and via shapes, 0 patches), 0 guides kept aside.
   Every net plain: 284 of 32303 routed nets changed, 0 violations left.

That third session was run by hand on the second session's database with
the rule's command line, since the first two had run by the rule before
the third existed. Its first result was lost to a slip of the driving
script (it removed ``7_eco*`` after the session had written
``7_eco.odb``), and the session was run again with the same input and
thread count. The build folder, with that second result, was lost with
the machine's cache before the result was signed off or its rerouted
nets were counted.

2.2 Checked repairs on a rebuilt release
----------------------------------------

eco1_lane_6 repeats eco1_lane_5 on a new build folder. The release lane
and top were built again from commit 19f4e7a's rules (``make top``), and
their final DEFs equal signoff_11's (MD5 057c27bd... for the lane,
5cf68cde... for the top), so the ECO starts from release 1.2's databases.
The patch (267 s) and the first two routing sessions ran by the rule
(``make ECO1_ROUTING=held eco1-lane``). The first session ended as in
eco1_lane_5, with 14 violations after 20 rounds (2,034 s), but freed 67
held nets where eco1_lane_5 freed 64. The second session routed 402 nets
to 0 violations in 405 s and changed the wires of 87 of them; the sign-off
command's frozen and goals checks on a copy of its database counted 510
rerouted nets.

.. code-block:: text

   First pass: 31968 nets held (576917 wire and via shapes, 52772 patches), 290188 guides kept aside.
   335 nets routed, 20 rounds: 14 violations left.
   Held nets freed for the second pass: 67.
   Second pass: 31901 nets held (570310 wire and via shapes, 52239 patches), 287348 guides kept aside.
   Nets routed: 402, of which 87 with wires before changed.
   Violations left: 0.

Three ways to clear the spacing that the router misses against held
wiring were then tried on that database:

- A session with every net plain (eco1_lane_5's third session), on a
  scratch copy: 138 violations after each of its first three rounds, 17,
  3 and 0 after the next three, 319 of 32,303 routed nets changed, 1,992
  s. The frozen and goals checks counted 710 rerouted nets, more than
  eco1_lane_3's 677.
- A check and a repair, by the rule that commit 23cb6c5 holds: one round of the
  router with every net plain named the nets of its violations (138, each
  reported as Metal Spacing: 87 on M2, 27 on M4, 13 on M5, 7 on M1, 4 on
  M3; 133 nets), and a session with every other net held routed those
  nets. The check ran two rounds in 1,435 s, since ``-droute_end_iter 1``
  runs rounds 0 and 1; with ``-droute_end_iter 0`` on a scratch copy it
  ran one round in 751 s and named the same nets, and the rule now runs
  one. The repair read 240 violations after each of its first three
  rounds, then 87, 85, 85, 41, 41, 29 and 29, at 3 to 16 minutes a round,
  and was stopped in its eleventh round after 76 minutes, before it wrote
  a database. Only 45 of the 138 violations named a net that the
  second session had routed; the other 93 lay in wiring that the ECO had
  not touched, among them clock nets against VSS (``clknet_0_...`` and
  ``delaynet_7_core_clk`` on M1 and M2), so the repair had freed clock
  nets that the ECO had no need to move.
- A check that counts only the violations that name a net routed by the
  ECO (the second session's list or an earlier repair's), and a repair of
  the nets that those name, by the rule now committed. The other 93 are
  release 1.2's own: the same check on release 1.2's routed lane (a
  scratch copy of ``final.odb``) read 93 violations, and they are the 93
  above, box for box and net for net. The check counted 45 violations and
  freed 43 nets (732 s). The repair, with every other net held, read 94
  violations after each of its first three rounds, then 61, 31, 31, 8, 8
  and 4, and stayed at 4 for the next 14 rounds; it was stopped after 38
  minutes, before it wrote a database. The four are left where a freed
  net cannot get by a held one, as in the first session, and the rule
  does not yet free the held nets beside them.

.. code-block:: text

   Check 1: 138 violations (Metal Spacing 138), 45 naming a net that the ECO routed; nets freed: 43.

None of the three gave a routed database within the bound. The next step
that the record supported, to free in the repair the held nets that the
remaining violations name or touch, as the first session does for the
second, is section 2.3. The held routing stays off the default
(``ECO1_ROUTING = release``), and eco1_lane_3 remains the ECO's lane of
record.

2.3 The router's rule checker as the check
------------------------------------------

eco1_lane_7 continues on eco1_lane_6's build, from the second session's
database (a copy saved before the repair of section 2.2 was started), by
command lines equal to the rule's (``build/eco1/root``, four threads). It
first extended the repair as section 2.2's open step says: a first repair
session of 10 rounds, then every held net that a remaining violation names
or whose wiring comes within 0.1 um of its box is freed, and a second
session routes the lot to the end. With section 2.2's check (one router
round), the first session routed the check's 43 nets to 4 violations in
10 rounds (1,910 s) and freed 39 held nets, and the second routed the 82
nets to 0 violations (1,674 s). The frozen and goals checks counted 515
rerouted nets on that database. The next check read 94 violations, 3 of
them on nets that the ECO had routed: two clock nets against VDD in the
same boxes as in release 1.2's own wiring (the repair had freed those
clock nets) and one pair beside ``ring_clk``.

Sign-off's routing check on a copy of that database (``--only routing``,
225 s) failed on 54 corner-spacing pairs (M2 12, M3 41, M4 1), each naming
a net that the ECO routed. None of them was among the check's
violations. A round of the router reports what it leaves after it has
rerouted the regions of the violations that it found, so the
corner-spacing pairs that it mends in that round, and that a held session
then makes again, never reach its list: the check did not see what the
repair had to mend.

The router's rule checker (``drt::check_drc``) reports without routing.
With every net plain and every non-default rule cleared (sign-off's
routing check holds such nets to the technology's spacing), it read 464
violations on that database in 175 s with four threads, and 414 on
release 1.2's routed lane. The 54 that the release's lane does not have,
matched box for box, are exactly the 54 pairs of sign-off's routing
check. So the check (``ROUTE_PASS 3``) now runs that checker and counts
the violations that release 1.2's lane does not have, read from one run
of the checker on the release's ``final.odb`` (``ROUTE_PASS 0``, 195 s),
and the repair frees the routed nets that the counted ones name.

With that check, eco1_lane_7 ran again from the second session's
database:

.. code-block:: text

   Check 1: 453 violations, 43 not in release 1.2's lane (Corner Spacing 43); nets freed: 71.
   Repair 1: 32232 nets held (581469 wire and via shapes, 53001 patches), 289720 guides kept aside.
   Nets routed: 71, 10 rounds, of which 46 with wires before changed.
   Violations left: 4.
   Held nets freed for the second session: 45.

The check took 177 s and the repair's first session 872 s. The second
session, routing 116 nets, read 67 violations after its first round and
then 67, 67, 62, 62, 42, 42, 30, 30, 19, 19, 18, 18, 14, 14, 14, 14, 20,
20 and 14, at 16 s to 10 minutes a round (the rounds that work along the
guides ran on one thread, about 5 minutes each), and was stopped after
about 110 minutes, before it wrote a database. Among the 45 nets freed
by the box rule was ``clknet_0_ring_clk``, a trunk of the clock tree with
a double-spacing rule; the counts of that session's later rounds were
mostly spacing on M4 and M5, the trunk's layers, where its rule meets
held wiring.

eco1_lane_8 is a scratch run (a tree of its own beside the build, with
the rule's scripts) from eco1_lane_7's database after the repair's first
session, with one change to the rule, now committed: a held net with a
non-default rule is freed only when a remaining violation names it, not
for its box. The first session had run before that change, so the second
session's list was written by hand as the rule now gives it: the first
session's list without ``clknet_0_ring_clk``, the only such net in it
(115 nets). That session read 34 violations after its first round, then 34, 34,
30, 30 and 0 (1,245 s). On its database the frozen and goals checks
counted 548 rerouted nets, and sign-off's routing check (``--only
frozen,goals,routing``) failed on 15 corner-spacing pairs on M3. The next
check counted 25 (16 of them corner spacing, and 9 of other kinds:
``Lef58EolKeepOut`` 5, ``Min Width`` 2, ``Lef58SpacingEndOfLine`` 1,
``Metal Spacing`` 1, which sign-off's routing check did not fail on) and
freed 33 nets:

.. code-block:: text

   Check 2: 435 violations, 25 not in release 1.2's lane (Corner Spacing 16, Lef58EolKeepOut 5, Lef58SpacingEndOfLine 1, Metal Spacing 1, Min Width 2); nets freed: 33.
   Repair 2: 32270 nets held (584406 wire and via shapes, 53278 patches), 290987 guides kept aside.
   Nets routed: 33, 10 rounds, of which 25 with wires before changed.
   Violations left: 8.
   Held nets freed for the second session: 59.

The second session of that repair, 92 nets, read 44 violations after its
first round, then 44, 44, 34, 34, 20, 20, 13, 13, 7, 7, 7 and 7, at 13 s
to 12 minutes a round, and was stopped after 62 minutes, before it wrote
a database.

eco1_lane_9 is a second scratch tree from eco1_lane_8's database after
that repair's first session, with the second session's list made by the
rule now committed: the check's nets and the held nets that a remaining
violation names (5), not those that touch its box (38 nets in all). That
session read 4, 4, 4, 3, 3 and 0 violations (510 s). On its database the
frozen and goals checks counted 557 rerouted nets, and sign-off's
routing check failed on 13 corner-spacing pairs (M2 4, M3 6, M4 3). The
next check, by eco1_lane_8's rule, read:

.. code-block:: text

   Check 3: 433 violations, 23 not in release 1.2's lane (Corner Spacing 14, Lef58EolKeepOut 5, Lef58SpacingEndOfLine 1, Metal Spacing 1, Min Width 2); nets freed: 25.

The nine of other kinds are those of check 2, in the same boxes, though
both repairs had routed every net that they name to no violation that
the router saw, and sign-off's routing check failed on none of them. The
check now reports them and counts corner spacing alone, the rule that
the router does not hold against held wiring; on the same database it
counted the 14 and freed 20 nets (209 s, a tree of its own). Counted
corner spacing went from 43 (check 1) to 16 and 14, and sign-off's
routing check from 54 pairs on eco1_lane_7's old-check database to 15
and 13: each repair mends the pairs that it is given and makes a few new
ones against held wiring, so the count falls slowly.

eco1_lane_9's third repair (the 25 nets of check 3) read 26, 26, 26, 18,
18, 1, 1 and 0 violations in its first session (753 s), and then stopped
with a Tcl error (``wrong # args: extra words after "else" clause``)
before it wrote its report or database. Its script had been replaced in
the tree with the corner-only check while the session ran; OpenROAD reads
a script command by command, so the session went on reading at its old
position in the new content. The committed script ran the same case (a
first repair session that ends with no violation) in a tree of its own
without an error. Check 4 was not reached there.

The third round was then run again in the same tree with the committed
script, from the repair-2 database:

.. code-block:: text

   Check 3: 433 violations, 23 not in release 1.2's lane (Corner Spacing 14, Lef58EolKeepOut 5, Lef58SpacingEndOfLine 1, Metal Spacing 1, Min Width 2), 14 counted; nets freed: 20.
   Repair 3: 32283 nets held (586055 wire and via shapes, 53441 patches), 291661 guides kept aside.
   Nets routed: 20, 10 rounds, of which 15 with wires before changed.
   Violations left: 7.
   Held nets freed for the second session: 7.

Its first session read 24, 24, 24, 16, 16, 7, 7, 7 and 7 violations.
The second session (27 nets) read 10, 10, 10, 9, 9 and 6 in its first
six rounds, and had not ended when the work stopped; it and check 4 were
ended with it. The third round thus mended 14 counted pairs only in part
within 40 minutes, and the held routing has not yet given a lane that
the check finds clean.

A probe on eco1_lane_7's database after the repair's first session
tried the router's own hold on nets in place of special wiring:
every routed net but eco1_lane_8's 115 marked do-not-touch, and three
rounds of the router with every net plain (2,201 s). The router read 142
violations after each round and changed the wires of 219 of the
do-not-touch nets, so it does not keep them, and the held routing keeps
special wiring.

---------------------
3. The top
---------------------

eco1_top_1 is the released top with the ECO's lane. ``make eco1-top``
copied the release top's final database, DEF, netlist and SPEF into the
ECO's tree, synthesized the top from the patched RTL (the netlist equals
release 1.2's, since the lane is a black box there) and streamed the top's
GDS again with the ECO's lane layout. The lane's abstract is unchanged. Its
timing views moved by a few tenths of a picosecond, as routing beside the
patch changed the lane's clock and port wires a little (the core_clk pin's
capacitance at FF went from 10.74 to 10.87 fF). The top needed no change of
its own.

The top's frozen table first named the release top's ``final.odb``, of
which the ECO's tree holds a copy, and sign-off stopped the check:

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 21 s
           error run: frozen.start is the final layout itself

The table now starts from the release top's ``final.def``, written from
the same database, and the check compares the two.

----------------------
4. Sign-off
----------------------

Both levels' sign-off runs (``runs/signoff.rst``, section 13) ended as
follows:

.. code-block:: text

   OPEN  goals        4 of 5 items passed, 0 s
           fail nets_rerouted: 677 (at most 640) [open: ...]
   SIGNOFF OPEN agave_lane_eco1 (not signed off): 27 passed; open: goals;
   not applicable: macros, antenna, rebuilt, levels, faults, record

   PASS  frozen       7 of 7 items passed, 228 s
   OPEN  levels       0 of 1 items passed, 0 s
           fail agave_lane: build/signoff/agave_lane_eco1/report.json says OPEN [open: listed at the block's level]
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF OPEN agave_top_eco1 (not signed off): 29 passed; open: levels;
   not applicable: antenna, rebuilt, faults, record

The lane's frozen table held ports, pins, pin order, outline, clock tree
and placement (the 128 swept gates excepted), and the top's held netlist,
clock tree, placement, base layers, pins, pin order and outline. equiv and
rtl passed at both levels against the patched design, and drc, lvs and
routing passed on the new GDS. The ECO's figures are given against release
1.2's in the following table (release 1.2 from signoff_11, ECO 1 from the
runs above and ``make checks-eco1``).

===================================  ==========================  ==========================
Figure                               Release 1.2                 ECO 1
===================================  ==========================  ==========================
setup, lane, func / shift SS         +1.09 / +14.96 ps           +0.97 / +14.96 ps
hold, lane, func SS / TT / FF        +16.52 / +6.47 / +2.25 ps   +16.73 / +6.44 / +2.31 ps
hold, lane, shift SS / TT / FF       +21.04 / +7.14 / +1.64 ps   +21.04 / +7.16 / +1.69 ps
setup, top, func SS                  +72.50 ps                   +72.50 ps
hold, top, func SS / TT / FF         +10.49 / +7.59 / +2.36 ps   +10.49 / +7.59 / +2.36 ps
hold, top, shift SS / TT / FF        +10.49 / +7.59 / +2.36 ps   +10.49 / +7.59 / +2.36 ps
worst slew, lane (FF)                276.7 ps (``_42033_/A2``)   271.4 ps (``_42033_/A2``)
worst slew, top (SS)                 314.1 ps (``_34151_/Y``)    314.1 ps (``_34151_/Y``)
flat setup, func SS                  +7.3 ps                     +7.3 ps
flat hold, both modes, SS / TT / FF  +10.5 / +7.6 / +2.4 ps      +10.5 / +7.6 / +2.4 ps
core_clk insertion from top root     478.9 / 361.5 / 296.8 ps    478.9 / 361.5 / 296.8 ps
skew across levels                   80.1 / 62.8 / 53.6 ps       80.0 / 62.6 / 53.5 ps
hold buffers, lane / top             3.09 / 7.44 %               3.08 / 7.44 %
SLVT, lane / top / chip              10.64 / 6.07 / 10.22 %      10.88 / 6.07 / 10.44 %
lane utilization                     62.07 %                     62.20 %
power at TT, lane / top              10.345 / 156.42 mW          10.350 / 156.46 mW
IR drop, lane / top                  0.18 / 1.32 %               0.18 / 1.32 %
lane cell area                       4,691.2 um2                 4,700.9 um2
===================================  ==========================  ==========================

The lane's setup at SS lost 0.12 ps and its shift hold at FF gained 0.05 ps.
Neither path passes the patch. They moved with the wires that routing
re-laid beside it. The top's figures are release 1.2's to the hundredth of
a picosecond, and its power rose by the lanes' 0.005 mW each. The scan
shift simulations (lane, and top with lane models) and the four-state reset
simulations passed on the ECO's netlists.

-----------------------------
5. Open and not checked
-----------------------------

- ``nets_rerouted`` (677 against the ECO's own bound of 640) is open at the
  lane, and with it ``levels`` at the top. Release 1.3 is therefore not
  signed off. The held routing (sections 2.1 and 2.2) rerouted 510 nets
  before its spacing repair, but no run of it has yet given a routed
  database that is clean and within the bound.
- The runs were made on signoff_11's build with the committed rules, not
  in one clean ``make signoff`` from an empty build folder.
- eco1_lane_4 (657 nets) was routed in a scratch tree and judged by the
  frozen and goals checks alone; it was not timed or signed off.
- The changed registers come from Yosys's ``equiv_simple`` on the two
  RTLs. A register that it wrongly proved equal would keep its old cone,
  and only sign-off's ``equiv`` and ``rtl`` checks against the patched
  design stand behind that; both passed.
