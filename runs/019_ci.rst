..
   ============================================================================
   019_ci.rst  --  CI of release 1.1 from a clean clone
   ============================================================================

===================================================
Run 019: CI of release 1.1 from a clean clone
===================================================

``.ci/run`` ran in a clean clone of commit 0909fce, beside the locked
limits, with an empty HOME, after run 018 had ended, so no other run shared
the machine. It gave ``ci: 17 passed, 0 failed`` in 2,031 s (33 min 51 s,
``019_ci/ci.txt``). The release 1.0 and ECO DEFs that it built have the md5
sums of run 018 (9f7d9b37d6a8ce70a3d6edf795a0e808 and
3f6cc6d335cb4e02d430361948b9b088).

Each step prints its time. The steps past one minute:

====================  ======  ==============================================
Step                  Time    What takes it
====================  ======  ==============================================
ci-layout             438 s   sign-off's routing, antenna, grid, macro and
                              slack checks on release 1.0's layout
ci-eco-layout         487 s   the same with the frozen check on the ECO's
ci-flow               185 s   synthesis, layout flow and GDS of release 1.0
ci-reset              161 s   reset bench at four pairs of clock rates
ci-eco-function       157 s   bench, coverage and mutants on the patched RTL
ci-views              116 s   views of both modes and corners, their checks
ci-function            85 s   bench, coverage and mutants on the RTL
ci-eco-saturation      81 s   saturation bench and the new cases on release
                              1.0's RTL, with their negative tests
ci-equiv, ci-eco-      70 s,  equivalence of each final netlist with its RTL
equiv                  65 s
ci-early               60 s   sign-off's constraint checks on the placement
====================  ======  ==============================================

The ECO stage itself (ci-eco, synthesis of the patched copy through the
GDS and the router marker check) took 52 s.

The new step's lines on release 1.0's RTL:

.. code-block:: text

   PASS: ECO bench without the change: each of the 6 runs with new cases fails on a new item
   PASS: ECO bench without the change: the saturation bench fails on SAT_COUNT
   PASS: ECO bench without the change: self-test: the patched RTL fails the check

On release 1.0's RTL the six runs that carry new cases (stress, bursts,
registers, rounding, reset_core, reset_reg) fail with errors on SAT_COUNT,
SATURATED or the ID of version 2; workload, short, strip and malformed pass;
slow_core and reset_both fail only on the ID. The saturation bench fails on
SAT_COUNT. On the patched RTL all twelve runs pass, so the check fails there,
as its negative test requires.
