..
   ============================================================================
   040_ci.rst  --  CI on the commit before release 2.2's records
   ============================================================================

===========================================
Run 040: CI on release 2.2's final sources
===========================================

``.ci/run`` ran on a clean clone of commit 8bc3eca (release 2.2's sources
with the stamp fix, the ECO stage's log folder, the spare list's states and
the abstract comparison; the later commits change records and documents
only) with an empty HOME and passed: ``ci: 17 passed, 0 failed`` in
1,442 s, beside the last sign-offs of run 038. The ECO stage in CI again
gave the DEF of run 036 (md5 88c04c59d1b5fef28a180b5427f5beb5) and its
proof passed. The step times are in ``040_ci/ci.txt``; the ECO layout step
took 389 s.
