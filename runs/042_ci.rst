..
   ============================================================================
   042_ci.rst  --  CI on the commit with the disk check
   ============================================================================

======================================================
Run 042: CI on a7513f5 passes, 17 steps in 1,416 s
======================================================

``.ci/run`` ran on a clean clone of commit a7513f5 (release 2.2's sources
with the disk check of run 041's changes) with an empty HOME and passed:
``ci: 17 passed, 0 failed`` in 1,416 s, beside the release run 043. The
disk check read 108.6 GB free before the run; the build folder held
7.0 GB at the end. The flow gave release 2.1's DEF again (md5
ab1905cfb33b1eb0d66cd999b69b7426) and the ECO stage release 2.2's (md5
88c04c59d1b5fef28a180b5427f5beb5), and the ECO's equivalence proof
passed. The step times are in ``042_ci/ci.txt``; the ECO layout step took
435 s.
