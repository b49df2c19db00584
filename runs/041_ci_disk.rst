..
   ============================================================================
   041_ci_disk.rst  --  CI on commit 1cd2523, stopped by a full disk
   ============================================================================

================================================
Run 041: CI on 1cd2523 fails in nine steps
================================================

``.ci/run`` on commit 1cd2523 (release 2.2's records; its sources are those
of 8bc3eca, which passed in run 040) ended with exit 2 after 712 s:
``ci: 8 passed, 9 failed``. The step table is in ``041_ci_disk/ci.txt``.

What failed first, from the part of the output that was kept
(``041_ci_disk/errors.txt``):

- ``ci-eco-stage``: the sign-off's bench on ``azdec_eco2`` stopped while
  the simulator wrote its precompiled header (``Vbench__pch.h.fast.gch``),
  after the eleven ECO bench targets before it had passed;
- ``ci-flow``: the finishing stage did not write ``6_final.odb``;
- every later layout step then failed for want of ``6_final.def``.

Cause. Both first errors are writes of large files, in two unrelated
steps, within a few minutes of each other, on sources that had passed in
run 040. The build folders left on the machine at the end of the session
before held all but 1.7 GB of the disk (``df`` read at the start of the
next session: 130 GB used, 1.7 GB free). The kept output does not show
the system's own message, so the full disk is the cause read from these
facts, not one seen in a log.

Changes after this run. The old build folders were removed (86 GB), and
``make ci`` now checks first that the build folder's disk has 15 GB free
(``checks/disk_free.py``, whose own negative test runs first) and ends
with the build folder's size; ``make signoff-release`` asks for 30 GB.
Run 042 is CI on that commit.
