..
   ============================================================================
   050_ci.rst  --  CI on release 2.3's candidate before the release run
   ============================================================================

===================================================
Run 050: CI on 84e7271 passes, 17 steps in 1,533 s
===================================================

``.ci/run`` ran on a clean clone of commit 84e7271 with an empty HOME and
the machine to itself, before the release run 051, and passed: ``ci: 17
passed, 0 failed`` in 1,533 s. The disk check read 113.2 GB free before the
run, and the build folder held 8.7 GB at the end. Against run 046 the
steps of ECO 3 came in:

.. code-block:: text

   step            run 046   run 050   ECO 3's part
   ci-reset         245 s     477 s    the reset bench and the port check
                                       failing on the frozen port, six pairs
                                       of each on ECO 3's copy, eight faults
   ci-eco-stage     218 s     294 s    ECO 3's benches at both grades, its
                                       reset bench with the SHORT_COUNT faults,
                                       the sign-off's function checks
   ci-eco-layout    384 s     636 s    ECO 3's stage after ECO 2's, and its
                                       equivalence proof
   all             1,260 s   1,533 s

The other steps took from 5% less to 23% more time than in run 046, the
layout lane's sign-off steps the most. The step times are in
``050_ci/ci.txt``. The build folder was removed after the run, so its DEF
checksums were not read.
