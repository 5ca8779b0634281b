=======================
Shift hold on D pins
=======================

-------------
1. Cause
-------------

In shift, scan_mode steers scan_clk onto every functional root and scan_en
is held at 1, so every SDFHx1 flop loads SI. The sign-off of top_route_4
still timed the D pins of those flops for hold across the ref_clk, ring_clk
and core_clk trees, which differ by up to 300 ps in shift:

.. code-block:: text

   fail hold/shift/SS: -0.2237 ns, 276 of 11270 endpoints
   Endpoint: u_reference_channel_6.u_fifo.u_wr_state_sync.first_stage[1]$_SDFF_PN1_/D
             (DFFHQNx1_ASAP7_75t_L)

The kit's SDFHx1 view (asap7sc7p5t_SEQ_LVT_SS_nldm_220123, and the same in
every corner and flavour) gives pin D three hold_rising arcs and three
setup_rising arcs. Two of each carry ``when : "(!SE * SI)"`` or
``when : "(!SE * !SI)"`` with an sdf_cond, and the third carries no
condition. The case analysis disables the two conditional arcs, and OpenSTA
keeps the unconditional default arc, so D stays timed. The ff group's next
state is ``(!D * !SE) + (!D * !SI) + (SE * !SI)``, which is ``!SI`` with SE
at 1 and does not depend on D.

-----------------------
2. Failing endpoints
-----------------------

A session of OpenSTA on the copied final netlist, the flow's SPEF and the
lane's SS view with the shift constraints of top_route_4 found 286 hold
misses at SS (the sign-off's extraction found 285). They fall into the
classes in the following table.

==============================================  =====  ==========  =================
Class                                           Count  Worst (ps)  SE
==============================================  =====  ==========  =================
SDFHx1 D, launched on the ref_clk tree          166    -173.2      held at 1
SDFHx1 D, launched on the ring_clk tree         26     -185.8      held at 1
SDFHx1 D, launched from a reset or strobe port  7      -109.9      held at 1
DFFHQNx1 D, synchronizer first stage            71     -223.7      no scan input
SDFHx1 SI, from a scan_in port                  7      -90.2       held at 1
ring_out port, output hold                      9      -66.8       n/a
==============================================  =====  ==========  =================

Every SE pin is on the buffer tree of scan_en. Each of the 71 first stages
drives only the D pin of its second stage, an SDFHx1 whose SE is held at 1.
The 134 first stages of the top and the 22 of the lane all have that form.

-------------
3. Fix
-------------

Both shift constraints now cut the paths to the D pin of every flop whose SE
the case analysis holds at 1, and to the D pin of every first stage whose
output reaches nothing but such D pins through any arc. The lists are built
in the SDC from the netlist, so they follow the layout, and a netlist before
the scan swap gives none. SI pins, lockup latches and the scan ports stay
timed. On top_route_4 the lists hold 4,729 and 134 pins, on the placed lane
4,641 and 22.

``scripts/check_shift_exception.py`` (target ``check-shift-exception`` of
``scripts/shift_exception.mk``) reads the netlist, the Liberty files and the
mode's SDC. It proves from the ff groups that no scan flop master's next state
depends on D with SE at 1, traces every SE pin through buffers to scan_en, and
checks that every pin that the SDC cuts is one of those D pins or a qualifying
first stage. It passed on top_route_4 and on the placed lane. It failed, as
it must, on a Liberty copy whose next state of SDFHx1 was edited to depend on
D with SE high, on a netlist copy with one SE pin on a TIELO net, and on an
SDC copy that also cut 124 SI pins.

-------------
4. Results
-------------

The following table gives the sign-off's worst shift hold of top_route_4
before the cut (its full run) and with it (``signoff run --only
slack,exceptions`` on the same layout).

================  ====================  ====================
Corner            Before                With the cut
================  ====================  ====================
SS hold           -223.7 ps, 276 ends   -90.0 ps, 6 ends
TT hold           -179.8 ps             -51.7 ps, 5 ends
FF hold           -160.5 ps             -36.5 ps, 7 ends
SS output hold    -67.0 ps, 9 ports     -67.0 ps, 9 ports
================  ====================  ====================

What remains is the hops from scan_in[0] to scan_in[5] into the first flop
of each top chain segment, one ref_clk to core_clk hop at FF (-7.0 ps, into
``lane_ref_data[157]$_DFF_P_/SI``) and the ring_out ports, whose registers
are clocked ahead of the mean scan_clk arrival. The exceptions check passed
with both cuts, and the timed endpoints in shift fell from 11,270 to 6,407.
The top's shift hold repair stays off, and the lane was not routed again,
so its shift hold stage still repairs D paths in the lane of record.
