..
   ============================================================================
   012_signoff.rst  --  whole sign-off of the new table and gaps
   ============================================================================

===================================================
Run 012: Whole sign-off with the RTL comparison in
===================================================

The layout of run 011 (commit 9c9c7bc, rebuilt by ``make route gds`` in
4 min 15 s) was signed off as a whole with ``signoff run signoff/azdec.toml
-j 10 --record`` in the project's own folder, so the lock was judged. The
run took 16 min 45 s, and its largest process held 11.7 GB. Every check
passed:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 240 s
   PASS  gatesim      24 of 24 items passed, 407 s
   PASS  lvs          10 of 10 items passed, 919 s
   PASS  drc          3 of 3 items passed, 935 s
   PASS  rtl          7 of 7 items passed, 988 s
           note: not a full proof: 2219 of 35126 compare points rest on 20000
           random cycles (u_deramp0.i_cos[0][10], ... and 2216 more)
   SIGNOFF PASS azdec: 29 passed; not applicable: frozen, rebuilt, levels,
           faults, record

The full summary is in ``012_signoff/signoff_summary.txt``. The RTL
comparison read both copies of the RTL in seconds where run 009's reads
were killed past 20 GB, and it passed inside the whole run in 988 s (2,038 s
alone in run 009). Its pending row is removed. The compare points left to
random cycles did not shrink with the table's new form (2,219 against
2,214). They are the products of the deramp multipliers (``i_cos``,
``q_sin`` and their partial sums), which synthesis restructures, and the
proof by the equivalence checker (``make ci``, ci-equiv) covers them.

The run's main figures are below. They are in runs/signoff.csv.

========================================  ==============================
Figure                                    Value
========================================  ==============================
setup slack, func, slow / typ / fast      +0.175 / +1.487 / +2.040 ns
hold slack, func, slow / typ / fast       +0.174 / +0.159 / +0.074 ns
setup slack, shift, slow                  +4.145 ns
clock latency, skew, slew                 1.76 ns, 0.170 ns, 70 ps
port skew                                 0.084 ns
power on the workload (typical)           188.5 mW (macros 72.9 mW)
static IR drop, feeds at TopMetal2        0.116% (1.39 mV)
crossings every 200 um
die, core                                 2,869.92 x 1,443.96 um, 2,849.76 x 1,421.28 um
cell area, placed cells                   1.783 mm2, 131,944
synthesized cells (buffers, ties aside)   116,981 (112,699)
registers                                 10,443
wire length, vias                         5.76 m, 918,055
DRC, router violations, antennas          0, 0, 0
bench_in_msps / bench_in_msps_short       310.08 / 310.08
coverage lines / branches                 100% / 100%
mutants all / control                     100% / 100%
========================================  ==============================

The project's own checks (``make -k checks ir-estimate``) ran on the same
layout and passed (``012_signoff/own_checks.txt``): scan shift through all
16 chains (longest 691) and its negative test, the four-state reset
simulation of RTL and netlist and its negative test, the own timing (worst
0.079 ns), the targets, and the own drop estimate with feeds every 200 um
(VDD 0.139%, VSS 0.122%) and every 400 um (0.161%, 0.157%).

What this run does not show:

- DRC left out the kit's extra rules and density, as at a release of this
  size.
- The SRAMs are black boxes in DRC and LVS, and their timing rests on the
  kit's Liberty views.
- 2,219 compare points of the RTL comparison rest on random cycles.
- The IR figure treats the chip's TopMetal2 stripes as ideal supplies.
- The bench ran from the working tree, which held the new ``slow_core`` run
  before its commit.
