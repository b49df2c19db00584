..
   ============================================================================
   021_175mhz_closure.rst  --  routing and closing 175 MHz
   ============================================================================

========================================
Run 021: Routing and closing at 175 MHz
========================================

1. Setup
========

The netlist of run 020 (free-period synthesis, planned SRAM lead) was taken
through the clock tree, routing and, from attempt e on, a slew ECO stage, in
release 1.0's outline. Each attempt took 6 to 11 minutes to GDS on 7 or 8
threads. The flow's own figures use the nominal extraction with the
capacitance scaled by 1.12 at the slow corner; the sign-off figures are the
sign-off's ``slack`` check of ``azdec_175mhz`` on the same layout. A change
was kept only where its cause was read from the paths or the congestion map.

2. Attempts
===========

The attempts that decided something are listed below.

====  ==================================  ==========  ===========  ==================  ===========================
Run   Change                              Tree        Routed       Sign-off (setup)    Outcome
====  ==================================  ==========  ===========  ==================  ===========================
a     SRAM lead by climbing the tree two  -0.695      --           --                  the tree hung the SRAMs
      levels                                                                           deep; they came 0.1 ns
                                                                                       after their registers
b     own SRAM lead buffers (least lead   +0.069      -0.173       -0.098, 30 ends,    kept; misses in the
      0.698 ns at the tree)                                        recovery -0.053     polyphase multipliers
c     synthesis trade-off 2 (faster       +0.079      -0.357       --                  dropped: more area, more
      logic)                                                                           congestion
d     placement density 0.64              +0.058      -0.277       --                  dropped: the crowding is
                                                                                       at the row gaps, not in
                                                                                       the rows
--    routability-driven placement;       --          --           --                  no effect: the same
      more rounds of routed repair                                                     placement and rounds
e     pins fixed at release 1.0's places  +0.049      -0.247       -0.205, 25 ends     kept (pin map); same
                                                                                       cause
f     setup margin 0.25 ns at placement   +0.049      -0.120       -0.085, 4 ends      kept
      and clock tree
g     slew ECO on the routed database     +0.049      -0.045       +0.058; hold        kept
      (16 buffers)                                                 +0.066
h     SRAM lead target 0.75 ns; slew ECO  +0.185      -0.011       +0.064; hold        kept; one reramp path
      in three passes, also on long                                +0.042              still missed the flow's
      stage delays (41 buffers)                                                        scaled extraction by
                                                                                       0.011 ns
i     setup margin 0.35 ns at placement   +0.260      +0.054       --                  the whole sign-off failed
      and clock tree (69 ECO buffers)                                                  ``electrical``: twelve lead
                                                                                       buffers on one tree net,
                                                                                       fanout 16 (limit 8)
j     each lead buffer on the nearest     +0.316      +0.154       run 022             final layout
      tree net with room under the
      fanout limit (11 ECO buffers)
====  ==================================  ==========  ===========  ==================  ===========================

3. Cause
========

Every path that missed after routing ran through the polyphase or deramp
multipliers, and in each one a small gate drove a net that the router took
around the south inner macro row. In attempt e the worst path was::

     5  164.99  0.532  0.488  u_polyphase1._22592_/X (sg13g2_and2_2)
     2  195.15  1.259  0.967  u_polyphase1._29004_/Y (sg13g2_nor2_2)
     3   13.66  0.237  0.372  u_polyphase1._30640_/Y (sg13g2_nor2_2)

(fanout, fF, slew, delay). The global route's tightest area was in the gap
between SRAMs 10 and 11 and at the east end of the inner row (137 to 149% of
what detailed routing can fill), where lane 1's filter, split between the
centre band and the channel, crosses the row. Routed repair left these nets
as they were ("the wires are crowded: each round changes few cells"). A
margin of 0.25 ns at placement and after the tree gave the routes room
(attempt f), and the slew ECO (flow/finish.tcl) buffers the last few drivers
whose output slew passes 0.5 ns on paths within 0.1 ns of failing, and
reroutes only the nets that it splits (attempt g)::

    slew ECO: 16 drivers over 0.50 ns on paths within 0.10 ns
    slew ECO: u_polyphase1._25240_/Y (1.218 ns) drives u_polyphase1._08669_ through eco_slew_0
    slew ECO: u_polyphase1._29004_/Y (1.278 ns) drives u_polyphase1._12433_ through eco_slew_2

4. SRAM lead
============

In attempt g the SRAM clock lead after routing was 0.535 to 0.971 ns at the
slow corner (midway between early and late arrival, checks/timing), and
SRAM 1 was under the 0.64 ns of the specification's budget, although the
sign-off found every read path met. The budget is the one to keep, so the
lead's target at the tree was raised from 0.60 to 0.75 ns (attempt h): the
leads after routing became 0.751 to 0.987 ns.

5. Final layout
===============

Attempt j is commit 55f21fd. Its figures from the flow are listed below;
the sign-off of both grades on it is run 022.

===========================================  ==================================
Figure                                       Value
===========================================  ==================================
placed utilization (``report.tcl``)          67.7% (release 1.0: 67.9%)
placed setup WNS (ideal clocks, lead SDC)    +0.039 ns
channel density, south / north               66.9% / 69.6% (release 1.0: 70.3% /
                                             70.2%)
after the tree, func slow setup / fast hold  +0.316 / +0.098 ns
SRAM lead at the tree (late arrival)         0.981 to 1.788 ns
global route, over the adjusted capacity     24 tracks on 23 gcell edges, none
                                             short of free tracks; tightest area
                                             138% at (2,088, 374) um
global route setup WNS, before / after       -3.85 / -0.92 ns
repair
routed repair, last round kept (own view)    +0.323 ns
slew ECO                                     11 buffers in two passes
final, extracted (slow scaled 1.12)          setup +0.154 ns, hold +0.302 ns
                                             slow, +0.099 ns fast; shift
                                             +3.796 ns
route markers                                none (0 violations, 0 loops)
===========================================  ==================================

Three different changes were kept for 175 MHz after the first routed miss:
the margin before routing, the slew ECO and the larger SRAM lead with its
own buffers. Lower placement density, a faster synthesis trade-off and
routability-driven placement were tried and dropped, each for the cause
given in the table.
