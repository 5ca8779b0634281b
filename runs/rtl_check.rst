====================
Lane against its RTL
====================

----------------------
1. The miss
----------------------

The sign-off command's rtl check compares the lane's final netlist with its
RTL, register by register. On lane_route_4 (the lane of the sign-off run
signoff_1) it reported:

.. code-block:: text

   fail registers: 989 of 4649 registers' next states differ from the RTL:
        out_i[1], out_i[2], out_i[3], out_i[4], out_q[1] and 984 more
   note: 24 registers of the RTL have no partner:
        u_engine.u_reconvergence.refresh_gain[2], ... u_engine.token_tap[1][2], ...

The check's list of points (``rtl/points.txt``) splits the 989 into 586
registers whose next state differs and 403 registers without a partner. The
differing ones are the 576 coefficient bits of the coefficient bank, the
split output bits out_i[4:1] and out_q[4:1], and one bit each of
``u_engine.token_kind`` and ``u_engine.token_tap``. The unmatched ones are the
update pipeline's registers (``write_delta_*``, ``write_old_*``, ``power``,
``scaled_*``, ``ratio``, the update multiplier's halves) and the SRAM write
registers. The equivalence check against the synthesized netlist passed, and
so did the bench on the final netlist (gatesim, 24 of 24), so the netlist
matches at its ports.

----------------------
2. Names tried first
----------------------

The registers of the update pipeline carried the name of the port that reads
them (``u_engine.u_coefficient_bank.delta_i`` for ``u_engine.write_delta_i``),
because synthesis kept that alias of the net and the flops are named after
their output wires. A synthesis step that dropped such aliases while the
register's own name was still present gave 2,664 flop bits their RTL names.
The check on that netlist (scratch run rtl_names_1, on the lane database
after the power grid, before placement) got worse, and the step was reverted:

=========================  ==============  ==============
Points                     lane_route_4    rtl_names_1
=========================  ==============  ==============
differing next states      586             587
unmatched registers        403             999
=========================  ==============  ==============

The update registers stayed unmatched under their RTL names, so their names
were not the cause.

----------------------
3. Cause
----------------------

The RTL holds its pipeline tokens in unpacked arrays (``operation_t
token_kind [3]``, ``logic [3:0] token_tap [3]``). Synthesis merges the words
of such an array into one register named after word 0, so the netlist has
``u_engine.token_kind[0][0]`` to ``[0][8]`` where the RTL has
``token_kind[0]`` to ``token_kind[2]``, and the words 1 and 2 appear as "only
in the RTL". The check pairs ``token_kind[0][3]`` and the like with the wrong
RTL bits, so ``token_kind`` differs. This fits the rest of the list: the
unmatched registers are those that take their enable from ``token_kind[2]``
(the update pipeline), and the coefficients that they feed differ. The chain
from the token registers to the unmatched set was read from the RTL, not
shown by the check. The coefficient bank
itself holds its words in a generate loop, whose flops the netlist names
after the bank's flat output port (``coefficient_i[0]`` to ``[287]``).

The fix (section 4) keeps the words apart in synthesis instead of renaming
them afterwards.

----------------------
4. rtl_names_2
----------------------

The synthesis log places the merge in the memory step that synth runs
before mapping. Yosys takes each of the three token arrays as a memory,
joins its three constant-address write ports into one wide port, and maps
the memory as a single word at address 0:

.. code-block:: text

   Widening base width of memory u_engine.token_shift in module agave_lane by factor 4.
   Widening base width of memory u_engine.token_tap in module agave_lane by factor 4.
   Widening base width of memory u_engine.token_kind in module agave_lane by factor 4.

Synthesis now runs proc, flatten and ``memory -nowiden`` ahead of synth, so
every word is mapped to its own register and keeps its own name
(``u_engine.token_kind[1][0]``). No other array was widened.

The output bits out_i[4:1] and out_q[4:1] had a second cause. The bits
below the clipping point share one next state, so synthesis merged out_i[4:0]
into one register, and the port split step copied that register for each
bit. A copy took the merged register's D input, whose hold path reads
out_i[0], so out_i[1] loaded out_i[0] whenever its enable was low. Synthesis
now cuts every output port register into single bits and keeps them before
synth, the 156 output bits get a register each from the start, and the split
step finds nothing to do (0 bits, against 8 before). Apart from the token
words and the type suffix of the out_i and out_q cells (``$_SDFFCE_PP1P_``
for ``$_SDFFCE_PN1P_``), every register keeps its name. The coefficient bank's
names (``coefficient_i[0]`` to ``[287]``) were left as they are. The check
pairs those registers once the registers that feed them are paired.

The check ran on scratch builds of the lane, with a copy of the lane's
sign-off configuration whose synthesized netlist and database keys point at
the build. The baseline is the unchanged synthesis of main. The following
table gives the register points of the rtl check.

=================================  ============  ============  ============
Points                             main          rtl_names_2   rtl_names_2
                                   power grid    power grid    placed
=================================  ============  ============  ============
differing next states              587           0             0
unmatched registers                395           0             0
RTL registers, no partner          40            0             0
netlist registers, no partner      16            0             0
resting on random runs             279           274           273
registers item                     fail          pass          pass
=================================  ============  ============  ============

The baseline's 982 failing registers (``982 of 4632 registers' next states
differ``) compare with 989 on lane_route_4 and lane_route_5, whose netlist
had been through placement and repair. With the change the check reports
``4408 of 4681 registers' next states proved equal to the RTL`` on the
placed lane and ``0 differences from the RTL in 64 random runs of 20000
cycles``. The points left to the random runs are the partial products of
the filter and update multipliers, which synthesis restructures.
The only failure left in the check is the pending row for the rtl check,
which has nothing to cover on these builds.

The following table gives the other checks on the same builds.

==================================  ====================  ===========
Check                               Database              Result
==================================  ====================  ===========
equiv                               power grid, placed    pass, pass
structure, crossings                placed                pass
early (lock, placement, sdc,        placed                pass
constrained, exceptions)
structure, sdc                      power grid            fail
==================================  ====================  ===========

The last row fails on main's netlist in the same way, because the power grid
database has no stitched scan chain and no routed net. The crossing entries
name the same registers as before and every one of them matches.

Synthesis and placement moved as follows, with ideal clocks at placement.

==========================  ============  ============
Figure                      main          rtl_names_2
==========================  ============  ============
synthesized cells           30,143        30,358
synthesized area (um2)      4,075.2       4,100.6
flip-flops                  4,671         4,671
placed cell area (um2)      4,443.0       4,433.9
core_clk WNS (ps)           -19.9         -28.3
core_clk TNS (ps)           -33.6         -42.6
core_clk failing endpoints  5             2
ring_clk WNS (ps)           -35.9         -46.7
SLVT share at placement     8.5 %         11.0 %
==========================  ============  ============

The worst core_clk and ring_clk paths in both builds run from a port
register through one inverter to its output pin (``dly_wdata``,
``ring_out_data``) and differ by placement. The internal worst path moved
from -3.9 ps to +2.5 ps. The top's synthesis keeps every register name with
the change. Clock tree, routing and a full sign-off run were not made on
this synthesis, so the pending row stays until a routed lane confirms it.
