=======================
Testbench and mutants
=======================

----------------------
1. First bench round
----------------------

The first full bench run (twelve runs) matched every cleaned sample of every
lane in all case runs, but only four runs passed:

- After a core reset every lane read STATUS 0x0004 or 0x000C. The rx FIFO's
  view of its write side starts as in reset after a core reset, and the lane
  took that as an rx reset. RX_RESET and PAIRING_FAULT now follow a rising
  edge of the write side's reset.
- ``reset_sweep`` stopped at time 0 on a design assertion, because a random
  start state breaks pipeline invariants before reset has acted. The bench
  holds assertions off until its power-on reset has acted.

After both fixes all twelve runs passed (sample_cycles 18, restore_cycles 22,
reconverge_samples 320).

----------------------
2. Mutants
----------------------

The first mutant run passed its bars at 27 of 30 over all modules and 14 of 20
in control logic, with line coverage at 99.8 % and branch coverage at 99.2 %.
Four survivors got tests through the ports: RESIDUAL compared after every
case, a restore case whose refresh pass is cut short before the lane returns
(it must then rescale), restore figures held between one schedule and the
port-timing bound, RESTORE_MAX cleared only by its own write, and a full rx
FIFO with a paused stream that must not raise RX_OVERFLOW. The result is given
in the following table.

=====================  ===========  ===========
Draw                   First run    Second run
=====================  ===========  ===========
all modules            27 of 30     27 of 30
control logic          14 of 20     18 of 20
=====================  ===========  ===========

Five survivors remain. By reading the RTL, none changes a port: 8 moves a
residual record by one cycle, 27 is restored before the figure is taken, 28
moves the restore figure by one cycle (the specification gives no exact value),
97 weakens a check that another already makes, and 107 changes a shift that is
latched again before it is used.

The lane's own draw (the same bench, mutants in the lane's modules alone) first
caught 25 of 30 over all modules, under the 85 % bar. The ring run now fails a
write or read response that arrives sooner than 28 ring_clk cycles, which a
response sent before the core access does, and the saturation case runs its
unflagged clipping burst to the end, so RESIDUAL reaches bit 13 and a stuck
high bit of the residual power shows. The lane's draw then caught 28 of 30
over all modules and 17 of 20 in control logic. Its survivors 7 and 26 move the
restore figure by four cycles (no exact value is specified) and change the
residual monitor's queue only when two records wait at once, which the
18-cycle sample spacing does not produce.

----------------------
3. Bench time
----------------------

The twelve runs take 51 s together on a loaded machine, above the 40 s that
the sign-off tool recommends. The tool notes it and does not fail it.
Gate-level simulation of the new tests was not run.
