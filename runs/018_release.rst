..
   ============================================================================
   018_release.rst  --  release 1.1 sign-off from a clean checkout
   ============================================================================

====================================================
Run 018: Release 1.1 (ECO 1) from a clean checkout
====================================================

Commit 0909fce was cloned into an empty folder beside the locked limits, so
the lock was judged, and built with the commands that a release uses. No
other run shared the machine during the sign-off; CI (run 019) started after
the views.

.. code-block:: text

   make signoff-release SIGNOFF_JOBS=8   2,264 s in all, exit 0:
     route and GDS of release 1.0        184 s; DEF md5 9f7d9b37d6a8ce70a3d6edf795a0e808
     ECO 1 stage and GDS                  83 s; DEF md5 3f6cc6d335cb4e02d430361948b9b088
     both sign-offs at 8 jobs, each followed by the project's own checks on
     its layout
   make views check-views check-views-test VIEW_SOURCE_DIR=build/eco        110 s
   make check-views-parasitics check-views-parasitics-test \
        timing-summary timing-summary-test VIEW_SOURCE_DIR=build/eco \
        SIGNOFF_PARASITICS=build/signoff/azdec_eco1/parasitics \
        SUMMARY_DIR=build/eco_checks/timing_summary                          27 s

The stage times come from the files' times in the build folder. Every step
exited 0.

Release 1.0 still builds byte for byte
========================================

The DEF of release 1.0's layout that this checkout built has the md5
9f7d9b37d6a8ce70a3d6edf795a0e808, the same as run 013's, so the frozen
RTL, tests and scripts still give release 1.0's database. The ECO's DEF
equals the one built in the project folder for runs 015 to 017, and the one
that CI built in its own clone (run 019).

An earlier attempt of this release run, before the Makefile set
``ECO_DIR``, built both DEFs with the same sums and then stopped at once in
``make signoff-release``:

.. code-block:: text

   make[1]: *** No rule to make target '/azdec.gds', needed by 'signoff'.

``ECO_DIR`` was set in eco/eco.mk, which the Makefile includes after the
``signoff`` rule, so the rule's prerequisite ``$(ECO_DIR)/azdec.gds`` was
expanded while the name was still empty. The project folder never showed it,
because there the sign-off was started by hand. The Makefile sets
``ECO_DIR ?= build/eco`` next to ``FLOW_DIR`` and eco/eco.mk takes it with
``?=`` (commit e48ceda).

Sign-off
========

Both configurations gave SIGNOFF PASS under the release bars
(``018_release/signoff_summary.txt``):

.. code-block:: text

   SIGNOFF PASS azdec: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS azdec_eco1: 31 passed; not applicable: rebuilt, levels, faults

The record check passed on both (18 of 18 items): every main figure equals
the one written to runs/signoff.csv by run 012 (``azdec``) and run 017
(``azdec_eco1``). The ECO's frozen check passed 5 of 5 against release 1.0's
routed layout, and its goals 11 of 11:

==================  =============  ==========  ===========
Figure              Bound          Release     ECO 1
                                   1.0
==================  =============  ==========  ===========
cells_added         at most 400                314
cells_removed       at most 0                  0
cells_resized       at most 0                  0
cells_moved         at most 0                  0
nets_rerouted       at most 900                876
setup func slow     at least 0     +0.213      +0.139
hold func fast      at least 0     +0.074      +0.075
setup shift slow    at least 0     +4.145      +3.930
hold shift fast     at least 0     +0.074      +0.075
setup_slack_ns      at least 0     +0.175      +0.139
power_mw                           188.5       187.1
IR drop VDD, VSS    at most 3%     0.097,      0.096,
                                   0.116%      0.114%
==================  =============  ==========  ===========

Slacks are in ns from the sign-off's slack check at the named corner.
``setup_slack_ns`` is its recorded figure, the least of all setup-type items
(release 1.0's is the recovery check of the core reset synchronizer, +0.175;
the ECO's is the setup path from ``u_reramp0.out_imag[0]`` to
``u_out.head_saturated``, +0.139).

What the sign-off's own notes leave open, on both layouts: the kit's extra
DRC rules and density were not run (a release of over 10,000 cells); the
SRAMs are black boxes in DRC and LVS; 2,219 (release 1.0) and 2,212 (ECO 1)
compare points of the RTL comparison rest on 20,000 random cycles; the IR
figure takes the feed points as ideal supplies; the resets are timed by
maximum delays alone. The ECO's mutant check passed with two survivors noted:
the SAT_COUNT full-compare mutant (caught by the saturation bench's negative
test, which the sign-off does not run at a release) and the lost reset of
``u_psum.g_lane[0].done_marks`` (proved unobservable again on the patched RTL,
``make mutant-proofs MUTANT_RTL=build/eco/src/rtl``, run 017).

Own checks
==========

The project's own checks passed on both layouts
(``018_release/own_checks.txt``): scan shift through all 16 chains and its
negative test (longest chain 691 on release 1.0, 708 on ECO 1), the
four-state reset simulation and its negative test, the own timing with the
router's extraction (worst setup +0.178 and +0.062 ns, worst hold +0.079 ns
on both), the floorplan and scan targets, and the drop estimate with feeds
every 200 um (VDD 0.139% and 0.138%, VSS 0.122% and 0.124%). On the ECO's
layout, the saturation bench passed on the patched RTL (264,338 input beats,
66,076 saturated output beats, count held at 0xFFFF) and its two negative
tests failed as they must (a count that wraps, a count that stops at 0xF7FF).

The own timing's func setup on the ECO's layout (+0.062 ns) is below the
sign-off's (+0.139 ns) because it reads the router's own extraction, as in
run 015; the sign-off's extraction is the one that judges.

Views
=====

The hand-off views were built from the ECO's database (build/eco/views) and
every view check and self-test passed (``018_release/view_checks.txt``): LEF
against the DEF, Liberty of both modes at three corners within 10 ps of flat
timing, the netlist view proved equal to the final netlist, the hand-off SDCs
within 5 ps of the working ones, and the view parasitics equal to the
sign-off's (totals within 0.1%, worst slacks within 1 ps). The timing summary
was written for both modes at three corners and its self-test passed.
