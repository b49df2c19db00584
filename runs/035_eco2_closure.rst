..
   ============================================================================
   035_eco2_closure.rst  --  ECO 2 stage closed at 175 MHz
   ============================================================================

==================================================
Run 035: ECO 2 stage, hand-mapped slices, 175 MHz
==================================================

The stage (``make eco-route-all``) ran three more times on release 2.1's
routed layout (DEF md5 ab1905cf...), each with the cause of the attempt
before it removed. The figures are the stage's own timing on its extracted
route (nominal rules, capacitance times 1.12 at the slow corner and 0.88 at
the fast one) at 175 MHz. Every attempt added, removed, resized and moved
no cell (``flow/eco_counts.py``) and routed without a marker in two rounds.

====  ================================================  =========  =========  ==========  =======
No.   Change                                            ECO worst  rdata_q    TopMetal1   Nets
====  ================================================  =========  =========  ==========  =======
A4    run 034: synthesized cone, spread over clusters   -0.457 ns  +0.141 ns  unchanged   155
A5    cone mapped by hand in four two-bit slices, one   +0.136 ns  +0.136 ns  changed     163
      cluster each; read path on o21ai and nand2
A6    decodes tap the address nets through buf_4        +0.275 ns  +0.275 ns  changed     168
      cells beside their drivers
A7    address bits 2 and 3 taken at the held-address    +0.285 ns  +0.285 ns  unchanged   168
      flops instead of their buffered nets
====  ================================================  =========  =========  ==========  =======

A4's worst path was the count's carry: a flop's output with five loads
(0.63 ns), then small spare gates driving wires between clusters, a nor3
taking 1.03 ns and a nand2 0.93 ns. A5 gives each pair of bits its flops
and logic in one spare cluster (47, 39, 55, 54), lets the event pick the
next value at one mux2 per bit, sends the carry between slices on inv_2
cells and returns the full flag on a buf_4. The slices' paths then had
room (event +0.672 ns, carry +2.39 ns), and the worst ECO endpoint moved
to ``rdata_q[3]`` (+0.136 ns against +0.340 ns on release 2.1): the
decodes added two long branches to the net of ``u_regs._2884_``, a
nor2b_1 on the deep read path, whose delay rose to 0.82 ns. A6 taps the
three address nets of the deep paths through buf_4 cells beside their
drivers. The GDS comparison then showed TopMetal1 and TopVia1 changed:
the buffered nets of address bits 2 and 3 had wires on TopMetal1 in
release 2.1, and a touched net routes again on Metal2 to Metal5. The
comparison had printed its failure but passed, because a pipe into tee
dropped its exit status; the targets now keep it. A7 takes those two bits
at the held-address flops, whose nets have no TopMetal1 wire.

A7 is the layout of release 2.2. Its figures at 175 MHz:

.. code-block:: text

   scene       setup WNS       TNS  hold WNS       TNS
   func_slow       0.077     0.000     0.288     0.000      (release 2.1: 0.077, 0.288)
   func_fast       1.814     0.000     0.089     0.000

   count flops: event +0.672, carry and full +2.39, clear +1.75,
                recovery +1.48 ns (slow); hold +0.150 ns (fast)
   rdata_q[7:0] setup +0.285 (bit 2) to +1.173 ns, hold +0.385 ns or more
   eco counts: no cell changed, 168 nets rerouted (164 touched, 4 held
               nets released: three spare tie nets and u_regs._0182_)
   mask set: Metal1 Metal2 Via1 Via2 Metal3 Via3 Metal4 Via4 Metal5

The whole-design worst setup path (+0.077 ns, ``u_reramp1``) is release
2.1's and far from the change. On A6, the sign-off's checks ``--only
frozen,slack,electrical,equiv,rtl,antenna,parasitics`` at 175 MHz passed
(equivalence of the final netlist with the patched RTL's synthesis, and
with the RTL); A7 differs from A6 only in the two taps' source nets.

The spares taken: 8 flops, 19 nor2, 14 inv_2, 13 nand2, 9 nand3, 9 mux2,
7 xor2, 7 o21ai and 8 buf_4, from clusters 47, 39, 55, 54 (slices), 57
and 56 (decodes and read path), 40 and 20 (address taps). On A6 the
floorplan check held the 94 taken spares to the stage's list and the rest to the
free rule; its negative tests failed as they should. The design review of
specification section 11 (rows K1 to K14 in doc/design_review.rst) led to
the decodes being written out, the clock-net guard of the route's release
step and the fixed mask list; none of its failing cases was found in the
layout, where the equivalence checks passed.

Not run here: the whole sign-off of either ECO configuration, the scan
shift and four-state checks and the drop estimate on the ECO layout, and
the saturation bench on its netlist; they run in the sign-off and release
runs that follow.
