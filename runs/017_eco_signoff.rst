..
   ============================================================================
   017_eco_signoff.rst  --  whole sign-off of the ECO 1 layout
   ============================================================================

==================================================
Run 017: Whole sign-off of the ECO 1 layout
==================================================

The layout of run 015 (ECO stage unchanged since, as committed in e48ceda) was judged
by ``signoff run signoff/azdec_eco1.toml -j 8 --record`` in the project
folder beside the locked limits. Every check passed, the lock, frozen and
goals among them, and the main figures were written to runs/signoff.csv.

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 488 s
   PASS  rtl          7 of 7 items passed
   PASS  goals        11 of 11 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS azdec_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

The run's lines are in 017_eco_signoff/signoff_summary.txt. The goals of
the ECO and their figures are listed below.

==================  =============  ==========
Goal                Bound          Figure
==================  =============  ==========
cells_added         at most 400    314
cells_removed       at most 0      0
cells_resized       at most 0      0
cells_moved         at most 0      0
nets_rerouted       at most 900    876
setup_slack_ns      at least 0     +0.139
hold_slack_ns       at least 0     +0.075
==================  =============  ==========

The project's own checks on the same layout (``make eco-checks`` and
``make eco-reset-bench``) passed, as 017_eco_signoff/own_checks.txt shows:
scan shift through all 16 chains (chain 4 now 708 flops, chain 7 696), the
four-state check on the patched RTL and the ECO's netlist with ID version 2,
own timing with no failing endpoint (worst 0.062 ns on the router's
extraction), the floorplan and scan targets, the drop estimate (0.138% VDD,
0.124% VSS at a 200 um pitch), the saturation bench on the RTL and both of
its negative tests, and the reset bench on the patched copy (5,904 cases at
155/50 MHz). The four-state check's first run failed on the netlist because
it expected version 1 in ID; it now takes the identifier of the version
under test.

The saturation bench on the ECO's netlist (the same netlist as this run's,
byte for byte) passed twice, in 3,691 s and 4,030 s of simulation, which is
why it is not part of CI or of ``make signoff``.

After this run the saturation bench was added to the ECO's configuration as
an extra bench, so that the sign-off's mutant check runs it too. A run of
bench, coverage and mutants with it caught the full-compare mutant of run
016 f, and left only the lost-reset mutant that ``make mutant-proofs``
proves unobservable.
