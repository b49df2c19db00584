..
   ============================================================================
   013_release.rst  --  release 1.0 sign-off from a clean checkout
   ============================================================================

==============================================
Run 013: Release 1.0 from a clean checkout
==============================================

Commit 5f5120f was cloned into an empty folder beside the locked limits, so
the lock was judged. The commands were the ones a release uses:

.. code-block:: text

   make route gds                     3 min 32 s, DEF equal to run 012's byte for byte
   make signoff-release               16 min 28 s of sign-off, then make -k checks ir-estimate
   make views check-views check-views-test
   make check-views-parasitics check-views-parasitics-test \
        timing-summary timing-summary-test SIGNOFF_PARASITICS=build/signoff/azdec/parasitics

The sign-off ran with ``--release`` at 10 jobs, and its largest process held
11.3 GB. Every check passed, the record among them:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 907 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS azdec: 30 passed; not applicable: frozen, rebuilt, levels, faults

The full summary with its notes is in ``013_release/signoff_summary.txt``.
The figures equal those of run 012 to the last digit (runs/signoff.csv),
since the layout is the same: setup +0.175 ns, hold +0.074 ns, power
188.5 mW, IR 0.116% with feeds at the TopMetal2 crossings, 1.783 mm2 of
cells, coverage 100% of lines and branches, mutants 30 of 30 and 20 of 20.

The project's own checks passed on the same layout
(``013_release/own_checks.txt``): scan shift through all 16 chains and its
negative test, the four-state reset simulation and its negative test, the
own timing (worst 0.079 ns), the targets, and the drop estimate (VDD 0.139%
and VSS 0.122% with feeds every 200 um). The hand-off views were built and
every view check and self-test passed (``013_release/view_checks.txt``):
LEF against the DEF, Liberty against flat timing within 10 ps, the netlist
view proved equal to the final netlist, the hand-off SDCs within 5 ps of the
working ones, and the view parasitics equal to the sign-off's within 0.1%.

What this run does not show, in the sign-off's own notes:

- The kit's extra DRC rules and density were not run (a release of over
  10,000 cells), and the SRAMs are black boxes in DRC and LVS.
- 2,219 of 35,126 compare points of the RTL comparison rest on 20,000 random
  cycles.
- Of the mutants drawn, 17 were set aside by rule without proof and redrawn
  (each changes only a RAM's idle pins, unused reads, word order, or scan
  mode).
- The IR figure takes the feed points as ideal supplies.
- The resets are timed by maximum delays alone, with no port budget.
