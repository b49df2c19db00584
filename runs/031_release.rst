..
   ============================================================================
   031_release.rst  --  release 2.1 sign-off from a clean checkout
   ============================================================================

==========================================
Run 031: Release 2.1 from a clean checkout
==========================================

Commit 9be84c0 was cloned into an empty folder beside the locked limits, so
the lock was judged, and built with the release's command. The kit's extra
DRC rules (run 032) ran beside it on one core, and CI (run 033) shared the
machine for its last 13 minutes.

.. code-block:: text

   make signoff-release SIGNOFF_JOBS=8   4,519 s, exit 0:
     synthesis to GDS                    DEF md5 ab1905cfb33b1eb0d66cd999b69b7426,
                                         equal to run 030's layout
     azdec at 155 MHz, --release         SIGNOFF PASS, 30 checks, record 18 of 18
     own checks and drop, 155 MHz        pass
     azdec_175mhz at 175 MHz, --release  SIGNOFF PASS, 30 checks, record 18 of 18
     own checks and drop, 175 MHz        pass
     saturation bench, final netlist     BENCH PASS in 4,073 s: 264,338 input
                                         beats, 66,076 saturated output beats,
                                         no cell delays, clk_core at 6.45 ns

The verdict lines are in ``031_release/signoff_summary.txt``, the own
checks in ``031_release/own_checks.txt`` and the saturation bench's lines in
``031_release/saturation_netlist.txt``. Both record checks found the figures
of run 030 again. The routed database of this run is the start of the next
metal-only change; its DEF md5 is ab1905cf.... The saturation bench took
4,073 s against 2,851 s in run 024, since it shared the machine with both
sign-offs, the extra DRC and CI.
