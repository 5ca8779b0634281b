=================================
AGAVE-SIC Interface Specification
=================================

-----------
1. Overview
-----------

At its ports AGAVE-SIC has eight receive sample inputs, one transmit reference
input, eight cleaned sample outputs, the register ring, the symbol strobe and
the test ports. Each receive input belongs to one lane and has its own clock
and reset. The register ring reaches the top node and every lane, and all
configuration and status pass through it. This document also gives the ports
of the hardened lane partition ``agave_lane``, which chip assembly sees inside
the top, and the outcome wherever two requests can meet on one register,
memory or resource.

------------
2. Top ports
------------

The ports of ``agave_top`` are listed in the following table, with k = 0 to 7.
Every input port lands in a flop of its domain, and every output port comes
straight from a flop.

====================  ===  =====  ==========  ===================================
Port                  Dir  Width  Clock       Meaning
====================  ===  =====  ==========  ===================================
core_clk              in   1                  core clock, 1.125 GHz
core_rst_n            in   1      async       core reset, active low
rx_clk_k              in   1                  rx clock of lane k, 122.88 MHz
rx_rst_n_k            in   1      async       rx reset of lane k, active low
rxk_i, rxk_q          in   16     rx_clk_k    received sample, two's complement
rxk_gain              in   4      rx_clk_k    AGC gain state of the sample
rxk_ovr               in   1      rx_clk_k    converter overrange flag
rxk_valid             in   1      rx_clk_k    sample valid
ref_clk               in   1                  reference clock, 122.88 MHz
ref_rst_n             in   1      async       reference reset, active low
txref_i, txref_q      in   12     ref_clk     transmit reference, two's complement
txref_valid           in   1      ref_clk     reference valid
outk_i, outk_q        out  32     core_clk    cleaned sample, Q16.16
outk_gain             out  4      core_clk    gain state of the cleaned sample
outk_valid            out  1      core_clk    one-cycle pulse per cleaned sample
ring_clk              in   1                  register ring clock, 100 MHz
ring_rst_n            in   1      async       ring reset, active low
ring_in_data          in   8      ring_clk    ring beat from the chip
ring_in_valid         in   1      ring_clk    ring beat valid
ring_out_data         out  8      ring_clk    ring beat to the chip
ring_out_valid        out  1      ring_clk    ring beat valid
sym_strobe            in   1      core_clk    symbol strobe, taken once at a high
                                              sample that follows a low one
scan_clk              in   1                  scan clock, 100 MHz
scan_mode             in   1      static      selects scan_clk on every root
scan_en               in   1      scan_clk    scan shift enable
scan_in               in   8      scan_clk    one input per chain
scan_out              out  8      scan_clk    one output per chain
====================  ===  =====  ==========  ===================================

Samples arrive at 61.44 Msps, so ``rxk_valid`` and ``txref_valid`` are high on
every second cycle of their 122.88 MHz clocks. A sample with valid low is not
taken. ``outk_i``, ``outk_q`` and ``outk_gain`` are defined in the cycle in
which ``outk_valid`` is high. The delay from a received sample to its cleaned
sample depends on the FIFO synchronization and the queue, so outputs are
matched to inputs by order.

A lane consumes reference sample n together with rx sample n, because the
streams are paired by count, so it starts no rx sample before that sample's
reference has arrived. Rx sample n must reach
``rxk_*`` no more than two samples (32.6 ns) ahead of reference sample n at
``txref_*``. Within this rule ``RESTORE_LAST`` stays within 72 core cycles at
the rated rate, and every further sample of rx lead adds about 18.3 cycles to
it (AGAVE-SIC Specification, section 17). The reference may lead by up to the
16 samples that its FIFO holds. A reference that leads by k samples counts
toward the alignment of the leakage, so ``DELAY`` is set k samples lower.

2.1 Timing at the top ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port budgets and die edges are given in the following table. Budgets are
relative to the mean clock arrival at the port registers. Every input is
driven by a BUFx2_ASAP7_75t_R and every output drives 5 fF.

=================  ==============================  ==========  ===================  ==================
Interface          Ports                           Clock       Budget               Edge
=================  ==============================  ==========  ===================  ==================
lane samples       rxk_*, rx_clk_k, rx_rst_n_k     rx_clk_k    input 4.0 ns         south
reference          txref_*, ref_clk, ref_rst_n     ref_clk     input 3.3 ns         south, centre
cleaned samples    outk_*                          core_clk    output 0.36 ns       north, beside the
                                                                                    keep-out
ring               ring_*                          ring_clk    5.0 ns each way      west
symbol strobe      sym_strobe                      core_clk    input 0.45 ns        west
core clock         core_clk, core_rst_n                                             south, centre
test               scan_*                          scan_clk    5.0 ns each way,     west
                                                               shift mode only
=================  ==============================  ==========  ===================  ==================

-------------
3. Lane ports
-------------

The ports of ``agave_lane`` are listed in the following table. The clocks
arrive already muxed by the top. Every lane signal port has a register at the
port.

=================  ===  =====  ===========  =============================================
Port               Dir  Width  Clock        Meaning
=================  ===  =====  ===========  =============================================
core_clk           in   1                   core clock
rx_clk             in   1                   rx clock of this lane
ring_clk           in   1                   ring clock
rx_rst_n           in   1      async        rx reset port of this lane, synchronized
                                            inside the lane
core_reset_n       in   1      core_clk     core reset from the top distribution
                                            pipeline, synchronous, active low
ring_reset_n       in   1      ring_clk     ring reset in ring_clk from the top
                                            distribution pipeline
ring_core_reset_n  in   1      core_clk     ring reset in core_clk, clears the core side
                                            of the ring handshake
rx_i, rx_q         in   16     rx_clk       received sample
rx_gain            in   4      rx_clk       gain state
rx_ovr             in   1      rx_clk       overrange flag
rx_valid           in   1      rx_clk       sample valid
ref_data           in   24     core_clk     head of the lane's reference FIFO,
                                            {q[11:0], i[11:0]}
ref_valid          in   1      core_clk     the reference FIFO is not empty
ref_fault          in   1      core_clk     one-cycle pulse, reference overflow or ref
                                            reset
ref_pop            out  1      core_clk     one-cycle pulse, consumes the head
ref_flush          out  1      core_clk     one-cycle pulse, empties the reference FIFO
dly_ce, dly_we     out  1      core_clk     delay SRAM enable and write
dly_addr           out  8      core_clk     delay SRAM row
dly_wdata          out  24     core_clk     {q[11:0], i[11:0]}; the top writes the macro's top byte as 0
dly_rdata          in   24     core_clk     delay SRAM read data, bits 23:0
snap_ce, snap_we   out  1      core_clk     snapshot SRAM enable and write
snap_addr          out  8      core_clk     16 * gain state + tap
snap_wdata         out  32     core_clk     {q16, i16}
snap_rdata         in   32     core_clk     snapshot SRAM read data
sym_start          in   1      core_clk     one-cycle symbol-start pulse
out_i, out_q       out  32     core_clk     cleaned sample
out_gain           out  4      core_clk     gain state of the cleaned sample
out_valid          out  1      core_clk     one-cycle pulse per cleaned sample
ring_in_data       in   8      ring_clk     beat from the previous node
ring_in_valid      in   1      ring_clk     beat valid
ring_out_data      out  8      ring_clk     beat to the next node
ring_out_valid     out  1      ring_clk     beat valid
scan_mode          in   1      static       scan mode
scan_en            in   1      scan_clk     scan shift enable
scan_in            in   8      scan_clk     one segment input per chain
scan_out           out  8      scan_clk     one segment output per chain, tied low in
                                            RTL and stitched after synthesis
=================  ===  =====  ===========  =============================================

The reference FIFO at the top registers ``ref_data`` and ``ref_valid`` before
they reach the lane. After a ``ref_pop`` pulse the lane waits three cycles
before it trusts ``ref_valid`` again, because the registered flag still shows
the old head. A ``ref_flush`` pulse sets the read pointer to the synchronized
write pointer. A word that is not yet visible to the read side survives the
flush and becomes the next readable word.

An SRAM read takes two cycles, from the lane's address register through the
macro to the lane's data register. A write cycle's read data is never used.

A lane output pin is reached within 150 ps of the lane's clock, and an input
pin may use 200 ps up to its register, setup included, both relative to the
mean clock arrival at the lane's port registers.

----------------
4. Register ring
----------------

The ring carries packets of four contiguous beats, with the valid signal high
on each beat. The beats are given in the following table.

====  ================================
Beat  Content
====  ================================
0     {op[3:0], hop[3:0]}
1     addr[7:0]
2     data[15:8]
3     data[7:0]
====  ================================

The opcodes are given in the following table.

====  ===============================================================
op    Packet
====  ===============================================================
0x1   write request
0x2   read request
0x9   write response, carrying the request's data at every address
0xA   read response, carrying the data read
0xC   not-ready response, carrying data 0
====  ===============================================================

The nodes in ring order are the top node (hop 0) and lanes 0 to 7 (hops 1 to
8). A beat enters at ``ring_in``, passes the top node and lanes 0 to 7, and
leaves at ``ring_out`` through one top register stage. Each node forwards a
beat one ring_clk cycle after it arrives. A request with hop 0 is consumed by
the node, which performs the access and then sends a response with hop 0 and
the request's address. A request with another hop is forwarded with its hop
decremented, and every other packet is forwarded unchanged. A request with a
hop above 8 therefore leaves at ``ring_out`` as a request, unanswered.

The master outside the design keeps one request outstanding at a time and
waits for its response at ``ring_out``. Packets may follow each other with no
gap. A gap in valid restarts beat counting, and a node discards a run of fewer
than four beats without an access or a response. The master ignores such a run at ``ring_out``.

The response latency is independent of the hop, because every packet travels
the whole loop once. The addressed node's turnaround is counted at its ports.
At a lane, the first response beat is launched on ``ring_out_data`` 7 ring_clk
cycles after the edge that samples the last request beat on ``ring_in_data``,
or 8 when a synchronizer resolves late, and the top node takes the same between
its own input and output registers. The turnaround covers the request toggle
into core_clk, the register access and the acknowledge back into ring_clk.
Every other node forwards a beat through its input register and its output
register in two cycles. The request passes the nodes ahead of the addressed one
and the response the nodes behind it, eight nodes in all. Counted from the
ring_clk edge at which the port register at ``ring_in`` captures the last
request beat, the step into the top node takes 1 cycle, the turnaround 7, the
three later response beats 3, the eight other nodes 16 and the top output
register 1. The last response beat therefore leaves ``ring_out`` 28 ring_clk
cycles after that edge, or 29 when a synchronizer resolves late, and a
testbench must accept 28 to 30 cycles.

A write or read response that arrives sooner has left before the core access. A
not-ready response from a node whose core side is already in reset starts in
the cycle after the last request beat and arrives sooner. A request that the
node has taken and a core reset then drops is answered not-ready no later than
its write or read response would have been. A register write takes effect in
the core cycle after the handshake reaches the core side.

---------------------
5. Lane register map
---------------------

The registers of a lane are given in the following table. They are 16 bits
wide. Bits outside the listed fields read 0 and ignore writes, unmapped
addresses read 0, and writes to them are ignored. Registers return to their
reset values on ``core_rst_n`` and keep their contents through ``ring_rst_n``.

=========  ===============  ============  ============  =========================================
Addr       Name             Access        Reset         Fields
=========  ===============  ============  ============  =========================================
0x00       CTRL             rw            0x0006        [0] ENABLE, [1] ADAPT_ENABLE,
                                                        [2] RESTORE_ENABLE
0x01       DELAY            rw            0x0000        [7:0] D, reference delay in samples. A
                                                        write clears every snapshot valid bit.
0x02       THRESHOLD        rw            0x7FFF        [15:0] magnitude threshold. From
                                                        release 1.3 a component at or above it
                                                        in magnitude flags the sample, in
                                                        release 1.2 only one above it.
0x03       STATUS           see fields    0x0000        [0] RX_OVERFLOW, [1] REF_FAULT,
                                                        [2] RX_RESET, sticky, write one to clear.
                                                        [3] PAIRING_FAULT, read only, cleared at
                                                        the rising edge of ENABLE.
0x04-0x07  SHIFT_0..3       rw            8, 9, 10, 12  [4:0] step shift of stage 0 to 3
0x08-0x0A  LENGTH_0..2      rw            128, 256,     [15:0] length of stage 0 to 2 in samples
                                          512
0x0B       RESTORE_LAST     ro            0x0000        core cycles of the last restore or rescale
0x0C       RESTORE_MAX      r, w clears   0x0000        largest RESTORE_LAST since reset or the
                                                        last write, which clears it
0x0D       RECONVERGE_LAST  ro            0x0000        samples of the last reconvergence
0x0E       RESIDUAL         ro            0x0000        residual power P[31:16]
0x0F       SNAPSHOT_VALID   ro            0x0000        [g] valid bit of the row of gain state g
0x10       SAMPLE_COUNT     ro            0x0000        samples since enable, low 16 bits
0x11       SYMBOL_RESIDUAL  ro            0x0000        P[31:16] at the last symbol start, taken
                                                        while the lane is disabled as well
0x12       SYMBOL_COUNT     ro            0x0000        symbol-start pulses since reset, counted
                                                        while the lane is disabled as well
0x20-0x2F  GAIN_0..15       rw            0x1000        [15:0] gain of state g, unsigned Q4.12
0x30-0x3F  INV_GAIN_0..15   rw            0x1000        [15:0] inverse gain of state g, unsigned
                                                        Q4.12
=========  ===============  ============  ============  =========================================

``RECONVERGE_LAST``, ``RESIDUAL``, ``SNAPSHOT_VALID`` and ``SAMPLE_COUNT`` also
clear at the rising edge of ``ENABLE``. ``RX_OVERFLOW``, ``REF_FAULT`` and
``RX_RESET`` stay set through a re-enable. The arithmetic behind each figure is
given in the AGAVE-SIC Specification, section 5, and the cycles of the restore
and residual figures in its section 4.3.

--------------------
6. Top register map
--------------------

The registers of the top node (hop 0) are given in the following table, with
the same rules for unused bits and addresses.

====  ==================  ===========  ======  ==========================================
Addr  Name                Access       Reset   Fields
====  ==================  ===========  ======  ==========================================
0x00  ID                  ro           0xA6E5  design identifier
0x01  SYMBOL_LENGTH       rw           0x0890  reference samples per normal symbol (2,192)
0x02  SYMBOL_LENGTH_LONG  rw           0x08B0  reference samples per long-prefix symbol
                                               (2,224)
0x03  SYMBOL_STATUS       r/w1c        0x0000  [0] MISSING_STROBE, [1] EARLY_STROBE
0x04  SYMBOL_COUNT        ro           0x0000  accepted strobes, low 16 bits
0x05  STROBE_INTERVAL     ro           0x0000  reference samples counted at the last strobe
====  ==================  ===========  ======  ==========================================

The rules of the symbol timer are given in the AGAVE-SIC Specification,
section 8.

----------------------
7. Concurrent requests
----------------------

The places where two requests can meet on one register, memory or resource are
listed in the following table with their outcome. Where the order is free, a
testbench must accept either result.

========================  ==============================================================
Requests                  Outcome
========================  ==============================================================
ring read and engine      A ring read of a status, count or figure register in the
update of one register    cycle of its update returns the old or the new value. The
                          order is free.
ring write to             The write takes effect in the core cycle after the handshake.
configuration while       The engine may apply it to the sample in progress or to the
ENABLE = 1                next one, and the order is free. This holds for the gain
                          tables during a rescale as well. The residual monitor scales
                          a record with INV_GAIN as it stands in the cycle S in which
                          the record is scaled (AGAVE-SIC Specification, section
                          4.3), which can fall after a later sample has started. An
                          INV_GAIN write can therefore also reach the record of an
                          earlier sample. Configuration is meant to be written while
                          the lane is disabled. A DELAY write clears the valid bits at
                          once.
ENABLE cleared during a   Up to two popped samples can be in progress, because a sample
sample                    leaves more than 18 cycles after its pop (AGAVE-SIC
                          Specification, section 4.3). Each may leave as a cleaned
                          sample or be discarded, and the order is free. A discarded
                          sample may still have been counted in SAMPLE_COUNT and
                          applied to the coefficients, the refresh and P. No later
                          sample leaves.
ENABLE set while a        A sample that becomes readable in the cycle of the rising
sample becomes readable   edge is either discarded or taken as sample 0, and the order
                          is free. Lanes are enabled with both streams idle.
write one to clear and a  The set wins and the bit stays set. This holds for STATUS in
set in the same cycle     a lane and SYMBOL_STATUS at the top.
RESTORE_MAX write and a   The register holds either 0 or the new figure, and the order
new restore figure        is free.
restore read and refresh  They never meet. A restore happens only in the schedule of a
write, snapshot SRAM      gain-change sample, in which no update and so no refresh
                          write takes place.
delay SRAM write and      The write of row w comes first and the read of the same row
read at D = 0             follows in a later cycle of the same schedule, so the read
                          returns the sample just written. At D = 255 the read returns
                          row w + 1, written 255 samples earlier and overwritten only
                          in the next sample.
gain switch during a      The sequence started by sample n is complete in C(n + 1).
restore                   A gain switch at sample n + 1 is filtered with that set and
                          starts its own sequence from the state of sample n. Switches
                          in consecutive samples are each handled in full, with no
                          stall and none merged or dropped.
gain ratio and a          The ratio of the later switch takes the update multiplier.
coefficient load of the   The load in that cycle and every later load of the earlier
switch before it          switch wait one cycle, so its RESTORE_LAST grows by one.
                          Only TAPS of 15 and 16 reach this case (AGAVE-SIC
                          Specification, section 4.3).
gain switch during        The switch restores or rescales as usual. The step schedule
saturation                stays at its start until the burst ends.
rx or reference sample    The writer judges fullness from its synchronized copy of the
while the FIFO is full    read pointer, so the sample is dropped even if the reader
                          pops in the same cycle.
symbol start and a        SYMBOL_RESIDUAL takes P as it stands in cycle E + 2, where E is
residual update           the core_clk edge that samples sym_strobe high. An update
                          written at edge E + 2 is included and one at E + 3 is not.
                          The cycles of an update are given in the AGAVE-SIC
                          Specification, section 4.3.
SRAMs of two lanes        No contention. Each lane owns its two macros.
ref_pop and ref_flush in  The flush wins, and the read pointer moves to the
one cycle                 synchronized write pointer.
a second ring request     Outside the protocol, because the master keeps one request
before the response       outstanding. A request that reaches a node still busy with
                          an earlier one is consumed without an access or a response,
                          and beats that pass a node while it sends a response are
                          lost.
========================  ==============================================================
