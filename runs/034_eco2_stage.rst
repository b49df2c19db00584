..
   ============================================================================
   034_eco2_stage.rst  --  ECO 2 stage attempts on release 2.1's database
   ============================================================================

===================================================
Run 034: ECO 2 stage on release 2.1's routed layout
===================================================

``make gds`` rebuilt release 2.1's layout in the project folder (DEF md5
ab1905cfb33b1eb0d66cd999b69b7426, as in runs 030 and 031), and the ECO stage
(``make eco-route-all``) ran on it four times, each with a change found from
the paths of the one before. The figures are the stage's own timing at the
slow corner on the extracted layout (nominal rules, capacitance times 1.12),
at the 175 MHz grade (5.714 ns). No sign-off was run on any of them. Every
attempt added, removed, resized or moved no cell of release 2.1
(``flow/eco_counts.py``), and the route ended with no marker where the table
says so.

J1, read first on release 2.1 at 5.714 ns: ``rdata_q`` bits 7:0 had +0.340
(bit 2) to +1.247 ns of setup slack, all on the deep path through the
released read mux; the overlay's select input (B2) had +2.62 ns and its
data input (B1) +4.5 ns. The change therefore enters at B1 and B2 only.

====  ==================================================  =========  =====  ========  ==================
No.   Change                                              Setup      Nets   Markers   ``rdata_q`` worst
====  ==================================================  =========  =====  ========  ==================
A1    cone mapped for area; flops and gates by the mean   -3.044 ns  116    0         +0.136 ns
      of their neighbours
A2    cone mapped with the event's late arrival; flops    -0.755 ns  135    0         +0.054 ns
      nearest the event's driver; each gate by the
      median of the flops it feeds; own select copy
A3    flops between the event and the overlay; long       -0.558 ns  151    2         +0.142 ns
      nets take a spare buf_4 within 60 um of their
      driver
A4    own select decode for the clear; gates' nets        -0.457 ns  155    1         +0.141 ns
      buffered before flops'; two more spares left out
====  ==================================================  =========  =====  ========  ==================

A1 failed on the short-line event: ``evt_short_line`` arrives 5.85 ns into
the cycle, and the area-mapped cone put eight gates behind it, in four
clusters 100 to 250 um apart, with edges of 0.6 to 1.1 ns on spare gates of
the smallest drive. A2 lets the event pick between the held and the
stepped count at the end (specification of the cone, eco/short_count_cone.v)
and put the flops nearest the event; the worst path then became the carry
chain of the count (count_2 to count_6, -0.755 ns). A3 kept the flops inside
the ``u_regs`` zone and buffered long nets; the worst path became the
clear, from the held address through the select decode, whose NAND3 drove
three spread loads (-0.558 ns). The held-address paths meet at 155 MHz in
A3 by about +0.18 ns (the same paths against 6.45 ns), but no sign-off run
judged that. A4 gave the clear its own decode and buffered the gates' nets
first: -0.457 ns, with one marker left at cluster 54 between a cone net and
the cluster's tie-low net (a touched net, so releasing cannot clear it), so
A4's stage stops without a layout.

The estimate of the edit before routing (placement wires) read 0.5 to 0.7
ns better than the extracted route in A2 and A3, because the new nets
detour around the held wires.

The first route (A1) left four markers at spares whose pins the held wires
block (two o21ai, one a21oi, one mux2 by a supply wire), and A3 two more;
those spares are left out of the search (``eco_avoid`` in
eco/short_count_edit.tcl). Markers between a touched net and a held signal
net are cleared by releasing the held net, which is routed again with the
touched ones: two to three nets in each attempt.

The floorplan check with the taken-spare rule ran on A4's spliced layout
(outside make, since the route had a marker). It failed: the spare buf_4
cells taken for long nets were missing from the stage's list of taken
spares, so they broke the free rule and kept ``dont_touch``. The stage now
lists every spare that it takes. With the buffers added to the list by
hand, the only faults left were their ``dont_touch`` flags, which came from
the same list; the wiring rule of every taken spare (J2 included) held. The
check's negative tests (a taken a21oi input held low, a taken spare left off
the list) failed as they should.

Not done: a route of A4 without the marker, any sign-off of the ECO layout, the equivalence
proof of the ECO netlist, the GDS comparison on the ECO's GDS, the project's
checks on the ECO layout.
