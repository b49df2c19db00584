..
   ============================================================================
   052_ci.rst  --  CI on release 2.3's records after the release run
   ============================================================================

===================================================
Run 052: CI on 0d38a43 passes, 17 steps in 1,268 s
===================================================

``.ci/run`` ran on a clean clone of commit 0d38a43 (release 2.3's commit
84e7271 with the records of runs 050 and 051 and the README's duplicate
listing) with an empty HOME, after the release run 051 and with the machine
to itself, and passed: ``ci: 17 passed, 0 failed`` in 1,268 s. The disk
check read 105.1 GB free before the run, and the build folder held 8.7 GB at the
end. The step times are in ``052_ci/ci.txt``. The build folder was removed
after the run.
