=================================================
Flat timing, shift hold and the shift cut proof
=================================================

Three of the project's own checks covered less than the specification
states. Flat timing and the shift hold repair read the kit's stock Liberty,
whose clock gate leaves every flop behind it unclocked in shift. Flat timing
judged only the worst slack, so an unclocked endpoint did not fail it, and
it judged the output bank's clock offset at SS alone. The proof of the
shift-mode cut was run by no make target. The runs below were made on the
ba07e23 build of the lane and top. That build stopped in the lane's timing
ECO (``[ERROR EST-0104] inconsistent parasitics state`` in the func repair
session), so it has no final lane and no top, and every figure here comes
from the lane.

-----------
1. Cause
-----------

The kit's ICGx1 view gives its CLK to GCLK arcs the condition
``when : "(ENA) + (!ENA * SE)"``. With scan_en held at 1 by the shift
constraints, OpenSTA passes the falling clock edge through the gate but not
the rising one, so the rising-edge flops behind it have no capture clock and
their paths have no slack. Sign-off times them, and the timing ECO already
read a run-time copy of the Liberty without that condition. The shift hold
repair (``flow/lib/hold_shift.tcl``) and flat timing
(``scripts/flat_timing.tcl``) did not.

------------
2. Changes
------------

The changes are listed in the following table.

==============================  ==================================================
File                            Change
==============================  ==================================================
``flow/lib/hold_shift.tcl``     reads the copy in ``build/kit/lib_eco``, which
                                ``flow/lib/eco.mk`` now builds ahead of the stage
``scripts/flat_timing.tcl``     reads the copy, classes every endpoint, fails on
                                an untimed endpoint, on a clock pin without both
                                clock edges and on a check_setup warning (no
                                clock, no output delay), and judges the output
                                bank's offset at SS, TT and FF
``scripts/measure.mk``          passes the copy to every session
``Makefile``                    ``make checks`` runs ``check-shift-exception``
==============================  ==================================================

An endpoint with a setup or hold slack is timed. One without a slack is cut
when its capture clock arrives (by an exception, or because every path to it
starts at a cut port), and untimed when it does not. Pins of other cells end
paths only where case analysis blocks their arcs or where an output drives
nothing, and are counted apart. A path that starts at an unclocked register
reaches no endpoint, so the register is checked at its clock pin. Inputs
without a delay are not judged, because the top's reset ports are bounded
by set_max_delay alone and each mode leaves the other mode's clock ports
free.

--------------------------
3. Shift hold repair
--------------------------

The stage was run alone on a copy of the lane's ``5_cts.odb`` (flat_checks_1),
once with the script as it was and once with the copy. The base build's own
routed lane shows what the stock stage left behind, in the ECO's report
before repair:

.. code-block:: text

   shift  SS     hold       -51.02     -51.02        1
   hold     -33.48  u_engine.u_coefficient_bank.coefficient_q[156]$_DFF_P_/SI from scan_in[0]   (FF)

That flop sits behind a clock gate, and the stock stage never timed it. The
stage's figures are given in the following table. Endpoints were counted in
a session with the stage's constraints and placement parasitics.

========================================  =============  =============
Figure                                    Stock files    Copy
========================================  =============  =============
shift hold endpoints timed                3,209          4,719
clock pins without both edges             1,425          0
worst hold before repair                  -36.11 ps      -50.53 ps
endpoints with hold violations (RSZ)      7              9
hold buffers inserted                     22             31
worst hold after repair                   +7.67 ps       +6.43 ps
worst shift setup after repair            +0.09 ps       -3.89 ps
========================================  =============  =============

The repair with the copy, from the stage's log:

.. code-block:: text

   [INFO RSZ-0046] Found 9 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -50.527 | -346.291 | out_i[4]$_SDFFCE_PP1P_/SI
       final |       0 |      31 |            0 |    +0.0% |   2.913 |   0.000 | u_engine.u_coefficient_bank.coefficient_q[156]$_DFF_P_/SI
   [INFO RSZ-0032] Inserted 31 hold buffers.

The new setup miss is on ``scan_in[0]`` into the same gated flop, whose clock
arrives 20 ps before the mean arrival that the port delay counts from
(268.7 ps against 289.0 ps at SS, placement estimate). The path has 131 ps
at SS after the 9,525 ps input delay and 300 ps of uncertainty, and with
the three hold buffers now on that input it takes 135 ps. The timing ECO times shift
at every corner and would have to mend it. That was not run.

-------------------------------
4. Endpoints of the routed lane
-------------------------------

``scripts/flat_timing.tcl`` was run alone on the lane's routed netlist with
the ECO's extracted SPEF, in both modes at SS, TT and FF (flat_checks_2, 12
sessions of about 60 s on one thread). With the copy every session passed.
With the stock files the shift sessions failed at every corner:

.. code-block:: text

   lane_shift_SS_untimed_endpoints                    2849 0            FAIL
   lane_shift_SS_unclocked_clock_pins                 1425 0            FAIL
   lane_shift_SS_hold_endpoints                       3209 >0           PASS

The endpoint classes in shift at SS are given in the following table. They
were the same at TT and FF. In func both sets of files gave 9,547 timed
endpoints (9,521 with a hold slack) and no untimed one.

==============================  =============  =============
Endpoints, shift, SS            Stock files    Copy
==============================  =============  =============
all                             9,669          9,669
timed (setup and hold)          3,209          4,719
cut, data arrives               3,247          4,695
cut, no data arrives            241            132
other cells, arcs blocked       1              1
other cells, unloaded outputs   122            122
untimed                         2,849          0
clock pins without both edges   1,425          0
==============================  =============  =============

With the copy, 4,671 of the 4,827 cut endpoints are the D pins that the
shift constraints cut (4,649 held scan flops and 22 first stages), 132 of
them fed only from cut ports, and the other 156 are functional output ports.
The blocked pin is a reset bypass gate held by scan_mode, and the unloaded
outputs are the clock tree's dummy loads.

---------------------------
5. Proof of the shift cut
---------------------------

``check-shift-exception`` was run on the lane's placed netlist and on a
netlist written from its routed database (flat_checks_3), since the build has
no final netlist. Both passed, in 43 s and 47 s:

.. code-block:: text

   check_shift_exception: build/scratch/lane_route.v: 1 scan flop masters,
       4649 scan flops, 4649 held, 4671 cut pins, 0 failures: PASS

It failed on a copy of the placed netlist with one SE pin tied low, and on a
missing top netlist:

.. code-block:: text

   FAIL adapt_enable$_SDFFE_PN1P_/SE is not held at 1 from scan_en
   make: *** [scripts/shift_exception.mk:23: check-shift-exception-lane] Error 1

-----------------------------------
6. Trial on the synthesized top
-----------------------------------

To try the flat part of the script, the top was synthesized in a scratch
build from views of the routed lane, and the script was run on that netlist
with the routed lane's netlist in every copy, without parasitics
(flat_checks_4, 3 to 8 minutes a session on one thread). That top has no
clock trees, no scan flops and no wires, so its slack, insertion and offset
figures fail and mean nothing. Its endpoint figures are given in the
following table.

==============================  ==============  ===============  ===============
Endpoints, SS                   func, copy      shift, copy      shift, stock
==============================  ==============  ===============  ===============
all                             82,158          82,159           82,159
timed                           81,091          43,712           31,632
cut                             8               37,368           26,656
untimed                         0               0                22,792
clock pins without both edges   0               0                11,400
==============================  ==============  ===============  ===============

The stock files failed the shift sessions at SS and TT, and the script as it
was gave those sessions the same worst hold slack (-2,900.4 ps at SS) with
no word of the untimed endpoints. The output bank's window was judged at TT
and FF as well as SS (``flat_func_TT_bank_offset_ps``,
``flat_func_FF_bank_offset_ps``). The first trial also failed check_setup
on inputs without a delay (the reset ports in func, the functional clock
ports in shift), which the script no longer judges.

----------------------------------
7. Routed top of signoff_15b
----------------------------------

``make checks`` ran on signoff_15b's build, the first routed top of the
mended checks (``runs/signoff.rst``, section 16): flat timing of the
top's netlist with the lane's in every copy, each level's SPEF from its
sign-off run, in both modes at SS, TT and FF, with the Liberty copy. All
74 figures passed. Every endpoint was timed in both modes at every corner,
and every clock pin had both edges.

==============================  =============  =============  =============
Figure                          SS             TT             FF
==============================  =============  =============  =============
func hold endpoints timed       86,269         86,269         86,269
func setup endpoints timed      86,441         n/a            n/a
shift hold endpoints timed      43,903         43,903         43,903
untimed endpoints, both modes   0              0              0
unclocked clock pins            0              0              0
flat setup, func                +7.2 ps        n/a            n/a
flat hold, func                 +14.0 ps       +9.6 ps        +3.0 ps
flat setup, shift               +1,755.6 ps    n/a            n/a
flat hold, shift                +19.8 ps       +12.3 ps       +3.0 ps
bank offset (0 +- 30 ps)        -7.0 ps        -8.8 ps        -11.0 ps
top offset (0 +- 30 ps)         -9.0 ps        -6.9 ps        -6.5 ps
==============================  =============  =============  =============

Setup is judged at SS alone, as before. With the stock files the trial
top of section 6 timed 31,632 shift endpoints and left 22,792 untimed, and
release 1.2's bank offset was judged at SS alone (+3.6 ps in signoff_11).

``make checks`` ran the proof of the shift cut on both final netlists of
the same build, and both passed::

    check_shift_exception: build/agave_lane/final.v: 2 scan flop masters, 4686 scan flops, 4686 held, 4708 cut pins, 0 failures: PASS
    check_shift_exception: build/agave_top/final.v: 1 scan flop masters, 4729 scan flops, 4729 held, 4863 cut pins, 0 failures: PASS

The shift hold stage with the Liberty copy ran at both levels of signoff_15,
and both reached routing with shift hold met (the lane +4.44 ps and the top
+2.97 ps at FF before the timing ECO). The lane's figures of sections 3 to
5 come from the ba07e23 build and were not taken again.

