..
   ============================================================================
   046_ci.rst  --  CI on release 2.2's final sources after the release run
   ============================================================================

======================================================
Run 046: CI on 2949574 passes, 17 steps in 1,260 s
======================================================

``.ci/run`` ran on a clean clone of commit 2949574 (release 2.2's commit
552bb40 with the records of runs 043 and 044 and the configuration of the
kit's extra DRC rules on ECO 2's layout) with an empty HOME, after the
release run 045 and with the machine to itself, and passed: ``ci: 17
passed, 0 failed`` in 1,260 s. The disk check read 92.0 GB free before the
run, and the build folder held 7.0 GB at the end. The flow gave release
2.1's DEF again (md5 ab1905cfb33b1eb0d66cd999b69b7426) and the ECO stage
release 2.2's (md5 88c04c59d1b5fef28a180b5427f5beb5). The step times are in
``046_ci/ci.txt``; the last line's "needs at least 0 GB" is the closing
report of free space, which asks for nothing.
