..
   ============================================================================
   015_eco_stage.rst  --  first runs of the ECO 1 stage
   ============================================================================

========================================
Run 015: First runs of the ECO 1 stage
========================================

1. Setup
========

ECO 1 (interface document, section 3.7) was made on release 1.0's routed
database (run 013 layout) by ``make eco``: the patched RTL was synthesized
with the release's script, flow/eco_patch.py listed the new registers and
the start registers whose next state changed, and flow/eco.tcl edited the
routed database. The patched netlist has 22 new flops, and 16 start
registers (``rdata_q[15:0]``) take a new next state. Their cones hold 279
gates. Nothing in the start became dead. Each run below took 4 to 6
minutes on 8 threads, most of it reading, extracting and writing the
database; the incremental routes took seconds.

2. Runs and fixes
=================

The runs that decided something are listed below, with the figures of the
router's own extraction.

====  ====================================  ======================================  ==============================
Run   What failed                           Cause                                   Fix
====  ====================================  ======================================  ==============================
a     29 new cells moved over 12 rows,      The start places of the new cells       New cells go only onto runs
      one by 1,699 um, when legalized       (means of the start cells they read)    of fill cells wide enough,
      with every start cell locked          lay over macros or in full rows, and    nearest their start place;
                                            fill was freed only in windows          no legalizer runs
b     Stage stopped: a register output     A start net with 8 loads and no buffer  A buffer takes the load
      net had no room for a new load        tree                                    nearest the new pin and
                                                                                    drives the new pin too
c     Setup -0.072 ns, crossing bound of    The new read-data level (a22oi_1 and    Start cells weigh three times
      6.45 ns from ``held_addr`` to         inverter) sat far from ``rdata_q`` and  in the places; repair on the
      ``rdata_q[10]``                       drove 0.038 pF                          extracted wires of new cells
                                                                                    only
d     Sign-off's netlist reader stopped     A new net took a name that a start      New nets that meet a start
      (a net named like a start cell)       instance has, which Verilog forbids     net or cell name get the
                                                                                    prefix eco1\_
e     Slew 3.30 ns on 9 pins (limit 2.51)   Scan enable of the new flops hung on    Pins of a tree join in
      in ``electrical``                     the nearest tree net with room, about   clusters of at most 7 within
                                            0.5 mm away                             150 um, each on a tree net in
                                                                                    reach or on a buf_4 of its own
                                                                                    beside the tree
f     Buffers in series on scan enable      Cluster buffers' nets were taken as     Only start nets feed a
      (five deep)                           feeds for later clusters                cluster buffer
====  ====================================  ======================================  ==============================

3. Result
=========

The figures of the last run, against the release's route report, are
listed below. Slack is the router's, on its own extraction at both corners
with the capacitance scales of the release's reports.

=============================  ===============  ===============
Figure                         Release 1.0      ECO 1 (run f)
=============================  ===============  ===============
setup WNS func, slow corner    +0.178 ns        +0.062 ns
hold WNS func, fast corner     +0.079 ns        +0.079 ns
setup WNS shift, slow corner   +4.135 ns        +3.913 ns
hold WNS shift, fast corner    +0.079 ns        +0.079 ns
cells added                                     314
cells removed, resized, moved                   0, 0, 0
fill cells added, removed                       349, 404
nets routed again                               460
antenna violations             0                0
=============================  ===============  ===============

The worst setup path of the ECO is new: ``u_reramp0.out_imag[0]`` to
``u_out.head_saturated``, through the copy of the round-half-even increment
that decides saturation. The 314 cells are 22 flops, 279 gates, 1 clock
leaf buffer, 10 buffers on reset and scan-enable trees, 1 buffer on a full
register output and the buffers and sizes of the repair. Sign-off of this
layout is run 016.
