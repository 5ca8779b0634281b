=======================
AGAVE-SIC Design Review
=======================

---------
1. Result
---------

The plan of AGAVE-SIC was reviewed by reading before design work began. The
review worked concrete cases through the plan for ordinary operation, for
limits and mode changes, and for budgets, and reported only faults that it
could show with a failing case. Findings R1 to R11 come from that review.
Cases S1 to S5 come from the review of the later changes to the architecture,
S6 to S13 from a review of the later changes to the arithmetic, the cycle
schedule and the ring node, and C1 to C11 from the review of the clock trunks
(section 3). Every R and S finding is fixed in the AGAVE-SIC Specification,
S6 in the AGAVE-SIC Interface Specification as well, and the sections cited
below are sections of the Specification.

The findings are listed in the following table, with the testbench run or the
flow run that covers each of them.

+-----+--------------------------------------+----------+----------------------------------------+------------------------+
| ID  | Failing case                         | Severity | Fix                                    | Covering test or run   |
+=====+======================================+==========+========================================+========================+
| R1  | A reset of one side alone left the   | serious  | Each reset is synchronized into the    | reset_alone,           |
|     | other side's FIFO pointer or         |          | far side of every crossing it touches  | reset_sweep            |
|     | handshake toggle in place, giving    |          | and clears both sides, no transfer is  |                        |
|     | stale reads and a spurious register  |          | accepted until both sides are out of   |                        |
|     | write.                               |          | reset, and the minimum lengths cover   |                        |
|     |                                      |          | the far synchronizer (section 10).     |                        |
+-----+--------------------------------------+----------+----------------------------------------+------------------------+
| R2  | The reference row depended on the    | serious  | Pairing by count, with one reference   | phases, workload       |
|     | core cycle of the read, so a restore |          | FIFO per lane popped once per rx       |                        |
|     | or the synchronizer phase shifted    |          | sample, row w written and row w - D    |                        |
|     | the pairing and D = 255 read an      |          | read in the same schedule (section     |                        |
|     | overwritten row.                     |          | 5.2).                                  |                        |
+-----+--------------------------------------+----------+----------------------------------------+------------------------+
| R3  | Restore stalls of 41 and 25 cycles   | serious  | No stall. The sample is popped five    | capacity, overflow     |
|     | on gain steps ten samples apart      |          | cycles ahead of slot 0, the snapshot   |                        |
|     | passed the 72-cycle limit and, after |          | is refreshed in the background, and an |                        |
|     | about 12 steps, overflowed the       |          | overflow drops the sample and stops    |                        |
|     | 16-entry FIFO.                       |          | adaptation (sections 4.1 and 11).      |                        |
+-----+--------------------------------------+----------+----------------------------------------+------------------------+
| R4  | Delayed updates applied errors of    | serious  | Each error carries the flags and gain  | saturation, restore    |
|     | clipped samples, or errors made at   |          | state of its sample, and an update is  |                        |
|     | the old gain, at the largest step    |          | applied only for an unflagged error of |                        |
|     | just as reconvergence began.         |          | the current state outside sequences    |                        |
|     |                                      |          | and saturation (section 5.5).          |                        |
+-----+--------------------------------------+----------+----------------------------------------+------------------------+
| R5  | A gain step inside an overrange      | moderate | The background refresh keeps the row   | saturation             |
|     | burst lost the converged set, and a  |          | from before the saturation, and the    |                        |
|     | stuck overrange flag re-enabled      |          | schedule is held at its start until    |                        |
|     | adaptation at every switch.          |          | saturation ends (sections 5.7 and      |                        |
|     |                                      |          | 5.8).                                  |                        |
+-----+--------------------------------------+----------+----------------------------------------+------------------------+
| R6  | Each level synchronized ring_rst_n   | moderate | Shared resets are synchronized once at | release                |
|     | itself, so the top node and lane 0   |          | the top and distributed through equal  |                        |
|     | left reset a cycle apart and a       |          | pipelines, and the node at the port    |                        |
|     | packet lost its framing.             |          | leaves reset last (section 10).        |                        |
+-----+--------------------------------------+----------+----------------------------------------+------------------------+
| R7  | A residual in rx units never came    | moderate | The residual and reconverge_samples    | restore, rescale       |
|     | within 1 dB after a +6 dB switch and |          | are input-referred, scaled by the      |                        |
|     | passed at once after a -6 dB switch. |          | inverse gain of each sample's state    |                        |
|     |                                      |          | (section 5.9).                         |                        |
+-----+--------------------------------------+----------+----------------------------------------+------------------------+
| R8  | A fixed 2,192-sample check failed on | moderate | The symbol timer counts reference      | symbol                 |
|     | every long-prefix symbol, and a      |          | samples and accepts both ring-         |                        |
|     | count of core cycles gave 40,136 or  |          | programmed lengths within one sample   |                        |
|     | 40,137.                              |          | (section 8).                           |                        |
+-----+--------------------------------------+----------+----------------------------------------+------------------------+
| R9  | Hold buffers at the top for SRAM     | serious  | SRAM clock pins lead by about 100 ps   | flat timing run in     |
|     | inputs, scan hops and lane-to-bank   |          | at SS, top registers are held within   | both modes at SS, TT   |
|     | paths at 100 ps skew needed well     |          | 30 ps of lane registers, the output    | and FF, with the hold- |
|     | over 10 % of the top's area.         |          | bank is clocked 40 ps early and lane-  | buffer area per level  |
|     |                                      |          | feeding launches 40 ps late, and the   |                        |
|     |                                      |          | top's size is restated from its        |                        |
|     |                                      |          | content (sections 6 and 14).           |                        |
+-----+--------------------------------------+----------+----------------------------------------+------------------------+
| R10 | A 750 ps stage budget left out scan  | moderate | Budgets restated as about 630 ps per   | placement run          |
|     | clock-to-output, setup, derate and   |          | stage and 420 ps of top wiring, with   |                        |
|     | skew, which leave about 630 ps per   |          | the pipelining sized to them (section  |                        |
|     | stage and 420 ps of top wiring.      |          | 16).                                   |                        |
+-----+--------------------------------------+----------+----------------------------------------+------------------------+
| R11 | A lane 66 um high gave 5 + 66 + 50 + | moderate | The lane height is a whole number of   | placement run          |
|     | 66 + 5 = 192 um in a 191 um die, and |          | rows, and the lane and die are resized |                        |
|     | at 65.34 um the lane was at 58.0 %   |          | from the first synthesis, keeping 2:1  |                        |
|     | with no margin.                      |          | (section 13).                          |                        |
+-----+--------------------------------------+----------+----------------------------------------+------------------------+
| S1  | An rx or ref reset, or a reference   | serious  | Treated as lost pairing like an rx     | reset_alone, overflow  |
|     | FIFO overflow, broke the pairing     |          | overflow. The fault is flagged, both   |                        |
|     | with no flag while adaptation went   |          | FIFOs are flushed, and adaptation      |                        |
|     | on.                                  |          | stops until re-enable (section 11).    |                        |
+-----+--------------------------------------+----------+----------------------------------------+------------------------+
| S2  | The written-since-reset bit was held | serious  | The bit is dropped. A saturating count | phases, reset_alone    |
|     | in the delay SRAM, which no reset    |          | of reference samples written since     |                        |
|     | clears, so rows from before a reset  |          | enable, in resettable flops, decides   |                        |
|     | or re-enable counted as written.     |          | whether row w - D counts (section      |                        |
|     |                                      |          | 5.2).                                  |                        |
+-----+--------------------------------------+----------+----------------------------------------+------------------------+
| S3  | After an event a row kept its valid  | moderate | The valid bit is cleared at the first  | restore, rescale       |
|     | bit while the refresh overwrote it   |          | refresh write after each event and set |                        |
|     | tap by tap, so a switch in that pass |          | only when all TAPS coefficients are    |                        |
|     | restored a mix of two sets.          |          | written. All valid bits clear on       |                        |
|     |                                      |          | enable, a DELAY write and a pairing    |                        |
|     |                                      |          | fault (section 5.8).                   |                        |
+-----+--------------------------------------+----------+----------------------------------------+------------------------+
| S4  | Filtering the first sample at a new  | serious  | The first sample is filtered with the  | capacity, restore,     |
|     | gain state with the new set needed   |          | old set. The restore or rescale, and   | rescale, taps16        |
|     | the ratio, from two table reads and  |          | the ratio, are formed in that sample's |                        |
|     | a pipelined multiply, before         |          | own schedule, where no update uses the |                        |
|     | coefficient 0 was rescaled three     |          | update multiplier, and the new set is  |                        |
|     | cycles ahead of slot 0, with the     |          | in place for the next sample.          |                        |
|     | sample popped only four cycles       |          | restore_cycles stays under 72 (section |                        |
|     | ahead.                               |          | 5.6).                                  |                        |
|     |                                      |          | At TAPS = 15 and 16 a load that meets  |                        |
|     |                                      |          | the ratio of the next switch waits one |                        |
|     |                                      |          | cycle (section 4.3).                   |                        |
+-----+--------------------------------------+----------+----------------------------------------+------------------------+
| S5  | The M6 and M7 straps planned over    | serious  | The keep-out is blocked for cells,     | top floorplan run,     |
|     | the whole die crossed the 40 x 25 um |          | routing and power straps on every      | power-grid run,        |
|     | keep-out that holds the chip's       |          | layer, straps end at its boundary, it  | floorplan check        |
|     | process monitor and thermal sensor.  |          | stays empty in LEF and GDS, and IR     |                        |
|     |                                      |          | drop is checked with the opening       |                        |
|     |                                      |          | (sections 13 and 15).                  |                        |
+-----+--------------------------------------+----------+----------------------------------------+------------------------+
| S6  | With rx six samples ahead of the     | serious  | The AGAVE-SIC Interface Specification  | taps16 at a two-sample |
|     | reference, as in the phases run,     |          | (section 2) and the integration notes  | rx lead,               |
|     | each rx sample waits about 110       |          | let rx lead by at most two samples     | restore_cycles 66      |
|     | cycles for its reference, so a gain  |          | (32.6 ns), and section 17 derives the  |                        |
|     | change gives RESTORE_LAST of about   |          | 72-cycle bound from that. The phases   |                        |
|     | 137 at TAPS = 16 and 132 at 12. No   |          | run's lead lies outside the bound.     |                        |
|     | document limited the lead.           |          |                                        |                        |
+-----+--------------------------------------+----------+----------------------------------------+------------------------+
| S7  | An 18 dB step down at 1,181 LSB RMS  | serious  | Section 5.9 requires at least 2 LSB    | model check            |
|     | of leakage, with noise 45 dB below,  |          | RMS of receiver noise in the lower     | check_gain_step_noise  |
|     | stayed 1.2 to 3.8 dB above the level |          | gain state and gives the model's       |                        |
|     | before it, and the last 512 samples  |          | figures.                               |                        |
|     | +1.67 dB. Section 5.9 set no level.  |          |                                        |                        |
+-----+--------------------------------------+----------+----------------------------------------+------------------------+
| S8  | Below an INV_GAIN of 8192, ((2e + 1) | minor    | f stays in half LSBs, sat17(((2e + 1)  | model check            |
|     | x inv) >>> 13 floored the error      |          | x inv) >>> 12), and pwr = (f_i^2 +     | check_residual_bias,   |
|     | again (f = e at unity), so the level |          | f_q^2) >> 2 on the same 17 x 17 update | every case bit exact   |
|     | before a step down read about 0.25   |          | multiplier with no added logic depth   |                        |
|     | LSB^2 high per component and the     |          | (section 5.9).                         |                        |
|     | block compare could pass early.      |          |                                        |                        |
+-----+--------------------------------------+----------+----------------------------------------+------------------------+
| S9  | The model and the testbench looked   | minor    | Every later sample popped before a     | model check            |
|     | three samples ahead for a busy       |          | cycle counts (section 4.3). The taps16 | check_timing, taps16   |
|     | update multiplier. At TAPS = 16 a    |          | case repeats the pattern and the       | (8 misses with a       |
|     | record before four switches was      |          | testbench aims probes at it.           | three-sample look-     |
|     | predicted in I + 81, and P takes it  |          |                                        | ahead)                 |
|     | in I + 84.                           |          |                                        |                        |
+-----+--------------------------------------+----------+----------------------------------------+------------------------+
| S10 | The load row of section 4.3 moved    | minor    | The row moves every load from J + 3 on | taps16                 |
|     | taps 14 and 15 to I + 9 + k when     |          | by one cycle (section 4.3).            |                        |
|     | held, but with J = I + 20 at TAPS =  |          |                                        |                        |
|     | 16 only tap 15 moves.                |          |                                        |                        |
+-----+--------------------------------------+----------+----------------------------------------+------------------------+
| S11 | Section 4.1 formed the error power   | minor    | Section 4.1 is corrected.              | taps16 symbol-start    |
|     | on the filter multiplier in slot 16. |          |                                        | probes                 |
|     | The RTL squares the record on the    |          |                                        |                        |
|     | update multiplier in free cycles.    |          |                                        |                        |
+-----+--------------------------------------+----------+----------------------------------------+------------------------+
| S12 | The last restored coefficient was    | minor    | The event is the cycle in which that   | capacity, restore      |
|     | said to be written one cycle before  |          | write is enabled, so RESTORE_LAST      |                        |
|     | the register takes it, in cycle I +  |          | keeps its value, 22 at TAPS = 12       |                        |
|     | T + 10 + L + H.                      |          | (sections 4.3 and 17).                 |                        |
+-----+--------------------------------------+----------+----------------------------------------+------------------------+
| S13 | The cell counts of section 2         | minor    | Measured again at 31,420 to 32,271     | taps_sweep_2           |
|     | predated the gain-step arithmetic.   |          | cells (section 2).                     |                        |
+-----+--------------------------------------+----------+----------------------------------------+------------------------+

---------------------
2. Status of the runs
---------------------

Every testbench run named in the table passes in the sign-off tool's bench
check at commit c66ccb0, on the RTL and on the synthesized and routed lane
netlists, except taps16, which is no sign-off run. It is made by ``make
bench-taps16`` in CI, on lanes built at TAPS = 16. At commit 0e4bc82 the
bench check of both levels passes on the RTL with every run, ``make
bench-taps16`` passes, and the model checks pass, which covers S6 to S13
together with taps_sweep_2. The gate-level runs of that commit were not made.
The placement runs lane_place_2 and top_place_2 cover R10 and R11
(see the run register). R9 is covered by the flat timing run of the routed
levels (``make measure-flat``), with the hold-buffer area of each level and the
clock arrival of each register group, on the layouts of lane_route_3 and
top_route_4. R9 is not yet met there. The hold buffers fit (3.99 % of the
lane's cell area, 8.80 % of the top's), but against the mean lane register at
SS the SRAM clock pins arrive 224 ps early (planned about 100), the output
bank 167 ps early (planned 40), the lane-feeding launch registers 179 ps early
(planned 40 late) and the other top registers 203 ps early (planned within
30). Flat hold then misses by 137.6 ps at SS on launches into the lanes, which
the top's own run, timing the lanes by their models, does not show. The
clock tree of the changed clocking (top_cts_11) reaches the planned offsets
within 11 ps with placement estimates (SRAM -136 to -119 ps, bank -5 to
-3 ps, launch +23 to +26 ps against the lane registers' mean); R9 stays open
until a routed top of that clocking has had its flat timing run. For S5 the keep-out is blocked for cells,
routing and straps in the routed top, and the top's static IR-drop check runs
on the grid with the opening.

The first routed pass changed the clock plan of sections 6 and 14 of the
specification in three ways (the top's registers balanced with the lane clock
pins, each SRAM pair hung one tree level above its lane's clock pin, and a
tree-builder subtree under each column tap of an own trunk). The second pass
replaces them with designed trunks and register group delay lines, which were
reviewed as described in section 3.

--------------------------------
3. Review of the clock trunks
--------------------------------

The rewritten clocking (sections 6, 12, 13 and 14 of the specification) was
reviewed by reading, against the requirements and the sign-off command's
timing rules, by a reviewer who had no part in writing it, before the trunks
were built into the flow. The review reported the findings in the following
table. C1 to C10 changed the specification as listed. The covering runs are
the top's clock tree run top_cts_10 and the flat timing run of the routed
levels.

+-----+--------------------------------------+----------+----------------------------------------+------------------------+
| ID  | Finding                              | Severity | Fix                                    | Covering run           |
+=====+======================================+==========+========================================+========================+
| C1  | A 90 ps SRAM lead at SS shrinks to   | major    | The SRAM lines are set to 130 ps at    | top_cts_10, flat hold  |
|     | about 50 ps at FF, which leaves the  |          | SS, about 75 ps at FF, and the margin  | at FF                  |
|     | 50 ps macro input hold negative once |          | table of section 6 is redone with the  |                        |
|     | the lane spread is counted.          |          | lane's SRAM port registers.            |                        |
+-----+--------------------------------------+----------+----------------------------------------+------------------------+
| C2  | Offsets of -25 and +25 ps with their | major    | The output bank is at 0 and the launch | flat skew across       |
|     | tolerance and spread leave 10 ps of  |          | registers at +15 ps, the metric is     | levels at SS, TT, FF   |
|     | the 100 ps across levels for tap     |          | defined (flip-flops and latches, SRAM  |                        |
|     | mismatch.                            |          | pins excepted) and the taps drive the  |                        |
|     |                                      |          | lane pins directly.                    |                        |
+-----+--------------------------------------+----------+----------------------------------------+------------------------+
| C3  | The bank at -25 ps is a port         | major    | The bank is at 0. The reference is the | sign-off clocks check  |
|     | register group near the 44.4 ps port |          | mean of all eight lanes from the       |                        |
|     | limit, and the reference (view       |          | lane's own mean register arrival, not  |                        |
|     | midpoint, one column) differs from   |          | the midpoint of the view.              |                        |
|     | the mean by 5 to 12 ps.              |          |                                        |                        |
+-----+--------------------------------------+----------+----------------------------------------+------------------------+
| C4  | With 350 ps to the lane pin the      | major    | The trunk is budgeted at 320 ps at SS. | flat insertion from    |
|     | launch group reaches about 600 ps    |          |                                        | the top root           |
|     | from the top root.                   |          |                                        |                        |
+-----+--------------------------------------+----------+----------------------------------------+------------------------+
| C5  | Wire delay does not scale between    | major    | Lines are set at SS, and every offset  | flat offsets at SS,    |
|     | corners on ASAP7 (one RC set), so    |          | and hold at FF is reported from the    | TT, FF                 |
|     | offsets set at SS differ at FF.      |          | flat run at each corner.               |                        |
+-----+--------------------------------------+----------+----------------------------------------+------------------------+
| C6  | The bank stands in the centre        | major    | Registers join groups by their         | top_cts_10             |
|     | column, equally far from two taps,   |          | connections and are clocked from the   |                        |
|     | and registers serving several lanes  |          | column of their lane, the bank is fed  |                        |
|     | had no rule.                         |          | from the trunk root, and a register    |                        |
|     |                                      |          | serving several columns is an other    |                        |
|     |                                      |          | top register.                          |                        |
+-----+--------------------------------------+----------+----------------------------------------+------------------------+
| C7  | Lane outputs into top registers      | major    | A register that captures from a lane   | top_cts_10 hold        |
|     | other than the bank, and top paths   |          | joins the bank group, and the launch   | repair                 |
|     | into the launch registers, lose hold |          | registers' fan-in is repaired for hold |                        |
|     | margin.                              |          | at the tree stage.                     |                        |
+-----+--------------------------------------+----------+----------------------------------------+------------------------+
| C8  | The top segment of each chain        | major    | Scan hops are repaired for hold in     | shift hold in sign-off |
|     | crosses groups with different        |          | shift. The order of the top segment by |                        |
|     | offsets without a lockup latch.      |          | group is not changed.                  |                        |
+-----+--------------------------------------+----------+----------------------------------------+------------------------+
| C9  | A ring_clk root at the west end with | major    | One buffer carries ring_clk to the     | top_cts_10, shift      |
|     | the core_clk shape gives unequal     |          | spine centre, where its trunk starts.  | output hold in         |
|     | branches, and the ring_out registers |          | The ring_out registers are balanced    | sign-off               |
|     | miss output hold in shift.           |          | with the lane core_clk registers.      |                        |
+-----+--------------------------------------+----------+----------------------------------------+------------------------+
| C10 | The tap position was undefined for   | minor    | The tap stands at the mean x of the    | top_cts_10             |
|     | R0 and R180 pins 21 um apart, and    |          | two pins, and only the trunk nets keep |                        |
|     | the trunk rule conflicts with the    |          | their rule in global routing.          |                        |
|     | removal of clock rules in routing.   |          |                                        |                        |
+-----+--------------------------------------+----------+----------------------------------------+------------------------+
| C11 | Section 9 has no row for the scan    | minor    | Not changed in this pass. The txref    | sign-off crossings     |
|     | hop from a lane's lockup latch into  |          | line is kept at 7 ps.                  |                        |
|     | the next segment, and the 10 ps      |          |                                        |                        |
|     | txref target is tighter than needed. |          |                                        |                        |
+-----+--------------------------------------+----------+----------------------------------------+------------------------+
