=============================
AGAVE-SIC Integration Notes
=============================

---------
1. Design
---------

AGAVE-SIC is delivered as one hardened block, ``agave_top``, which contains
eight placements of the hardened lane ``agave_lane`` and sixteen
fakeram7_256x32 macros. The first outline is 382 x 191 um. The outlines of the
lane and of the die are resized from the first synthesis, keeping 2:1, so the
final size is given by the delivered LEF. The block routes on M1 to M7 and
takes its supply from above on M7.

-------------------------
2. Clock roots and muxes
-------------------------

Each functional clock enters at its own port and passes one clock mux at the
top, placed beside the port, before its tree. The roots are listed in the
following table.

====================  ==========  ==================  ==============================
Clock                 Edge        Mux                 Tree
====================  ==========  ==================  ==============================
core_clk              south       beside the port     root buffer at the centre of
                      centre                          the spine, trunk to a tap in
                                                      each lane column, subtrees
                                                      under the taps
rx_clk_0 to rx_clk_7  south       beside each port    lane k only
ref_clk               south       beside the port     reference FIFOs and symbol
                      centre                          timer at the top
ring_clk              west        beside the port     balanced at every lane pin
scan_clk              west        none                enters every mux
====================  ==========  ==================  ==============================

The eleven muxes select scan_clk while ``scan_mode`` is high. The chip must
hold ``scan_mode`` low in functional operation and high for the whole of a
scan test, and must keep ``scan_en`` low in functional operation. The clocks
are asynchronous to each other, and the block needs no phase relation between
them.

-------------------------------------
3. Reset sequencing and lengths
-------------------------------------

Every reset port is active low and asynchronous to every clock. Inside the
block every reset is synchronized and acts synchronously, so each clock that a
reset clears must run while the reset is asserted. The minimum lengths are
those of the AGAVE-SIC Specification, section 10, and 40 ns on every reset port
covers all of them.

The resets may be asserted and released in any order, together or alone. A
reset of one domain alone clears both sides of every crossing it touches. An
rx or ref reset alone also raises the pairing fault of each lane that it
affects, and such a lane must be disabled and enabled again before its outputs
are bit exact. After release the ports accept transfers within the time given
in the same section. A ring request that reaches a node whose core side is
still in reset is answered not-ready and should be repeated.

The usual start is to assert all resets with all clocks running, release them,
write the configuration of each lane through the ring while it is disabled, and
set ``CTRL.ENABLE`` while its rx and reference streams are idle.

In ``scan_mode`` the reset synchronizers are bypassed, so the tester drives
the internal resets straight from the ports.

-------------------------
4. Saturation threshold
-------------------------

Each lane flags a sample as saturated when it carries the converter's
overrange flag or when one of its components exceeds ``THRESHOLD`` in
magnitude (AGAVE-SIC Specification, section 5.3). A converter that clips
without raising its overrange flag is caught only by the threshold, so
``THRESHOLD`` must be set at least one below the magnitude that the converter
delivers when it clips, for example 32766 or lower for a converter that clips
at +/-32767. The reset value 0x7FFF flags only a component at -32768, and a
clipped sample at or below the threshold is adapted on as a normal sample.

---------------
5. Scan chains
---------------

The block has eight scan chains, one per ``scan_in`` and ``scan_out`` bit.
Chain c passes the top's own flops first and then lanes 0 to 7 in ring order.
Within each lane segment the flops are ordered by clock domain, with a lockup
latch at each change of domain and at the segment end, so a chain can be
shifted although its flops sit on different functional trees. Shift runs at
scan_clk (100 MHz) with ``scan_mode`` and ``scan_en`` high. The SRAM macros
are disabled in shift mode and are not on any chain. Each lane segment holds
580 or 581 flops with two or three lockup latches, and the first stage of each
synchronizer is not on a chain. Every flop inverts the shifted data, so a
chain's output is its input inverted once for each flop it passes. The
lengths of the whole chains are printed by ``make check-scan-top``.

------------
6. Keep-out
------------

The chip places its process monitor and thermal sensor in a 40 x 25 um
keep-out at the middle of the north edge, which on the first outline spans
x = 171 to 211 um and y = 166 to 191 um. The block leaves it free of cells,
routing and power straps on every layer, and it is empty in the LEF and GDS.
The block's straps end at its boundary, so the chip feeds and wires the
monitor and sensor from the north edge. The block's IR drop is analysed with
this opening in the grid.

------------
7. Pin sides
------------

The signal pins are assigned to the die edges as in the following table.

=====  =========================================================  ======
Edge   Ports                                                      Pins
=====  =========================================================  ======
south  rxk_*, rx_clk_k and rx_rst_n_k for k = 0 to 7, with the    349
       reference ports (txref_*, ref_clk, ref_rst_n) and
       core_clk, core_rst_n at the centre
north  outk_* for k = 0 to 7, on both sides of the keep-out       552
west   ring_*, ring_clk, ring_rst_n, sym_strobe, scan_*           40
=====  =========================================================  ======

The east edge has no signal pins. The port budgets are given in the AGAVE-SIC
Interface Specification, section 2.1.

-------------
8. Power feed
-------------

The block's supply is taken from the chip grid on M7. The top has M6 and M7
straps over the whole die except the keep-out and a macro grid over each SRAM
pair, and it connects down to the lanes' M5 straps and pins. The lanes have rails
on M1 and M2 and straps on M5. Of the 3 % static IR drop, 1 % is allowed inside
a lane and 2 % at the top, counted from the block's M7 pins, so the chip grid's
own drop comes on top of these. The analysis assumes 1.0 mW for each SRAM.

-------------------
9. Hand-off views
-------------------

The views delivered for each level are listed in the following table. The
Makefile builds the views from the project's checkout (``make handoff`` for
the top, the lane's views under ``build/agave_top/lane_views``), and the
testbench prints the figures. Each Liberty view is written in a session with
one corner loaded and from constraints without a driving cell on the clock
ports.

=========================  =================================  ==================
View                       Contents                           Levels
=========================  =================================  ==================
GDS                        final layout                       lane and top
LEF                        abstract with pins, obstructions   lane and top
                           and the keep-out left open
Liberty                    timing model at SS, TT and FF      lane and top
netlist                    final Verilog netlist              lane and top
SPEF                       extracted parasitics               lane and top
SDC                        constraints for func and shift     lane and top
hold-buffer area           area of hold buffers and delay     lane and top
                           cells against the cell area
bench figures              sample_cycles, restore_cycles,     top
                           reconverge_samples
=========================  =================================  ==================

----------------------------------------
10. Estimates from the SRAM model
----------------------------------------

The fakeram7_256x32 macro has only a typical Liberty view, which is used at
every corner with a 10 % derate. The following results rest on it and are
estimates:

- setup and hold at the macro pins, at SS and at FF, including the margins of
  the planned clock offset on the macro clock pins,
- the read-data hold margin into the lanes at FF, where a real macro is
  faster than its typical view,
- the top's timing wherever a path starts or ends at a macro,
- the macro share of the power and of the static IR drop, which uses an
  assumed 1.0 mW per macro rather than a figure from the model.

A macro characterized at SS and FF replaces these estimates, and the block is
then timed again.
