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

The fix is a naming step in synthesis that splits merged array words back
into ``name[word][bit]`` and names generate-loop registers by their scope.
It is not written yet, and the row stays in ``signoff/pending``.
