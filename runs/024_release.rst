..
   ============================================================================
   024_release.rst  --  release 2.0 sign-off from a clean checkout
   ============================================================================

====================================================
Run 024: Release 2.0 from a clean checkout
====================================================

Commit d60ea52 was cloned into an empty folder beside the locked limits, so
the lock was judged, and built with the release's command. The in-project
views and power runs of run 022 shared the machine for the first half hour.

.. code-block:: text

   make signoff-release SIGNOFF_JOBS=8   3,253 s, exit 0:
     synthesis to GDS                    about 6.5 min; DEF md5 bcfa6da22ceed06c0e2fe75e7f214de9,
                                         equal to run 022's layout
     azdec at 155 MHz, --release         SIGNOFF PASS, 30 checks with the record
     own checks and drop, 155 MHz        pass
     azdec_175mhz at 175 MHz, --release  SIGNOFF PASS, 30 checks with the record
     own checks and drop, 175 MHz        pass
     saturation bench, final netlist     BENCH PASS in 2,851 s: 264,338 input
                                         beats, 66,076 saturated output beats,
                                         no cell delays, clk_core at 6.45 ns

The verdict lines are in ``024_release/signoff_summary.txt`` and the own
checks in ``024_release/own_checks.txt``; the saturation bench's lines
are in ``024_release/saturation_netlist.txt``. Both configurations' record checks
found 18 of 18 figures within 2% of run 022's. The main figures equal run
022's (setup +0.834 ns at 6.45 ns and +0.129 ns at 5.714 ns, hold +0.052 ns,
192.1 and 213.0 mW).

The views and their checks, the pin map comparison, the power of each grade
and corner and the kit's extra DRC rules were run on the same layout in the
project's folder (runs 022 and 023), not in this run. The timing summary of
the mode ``func_175mhz`` needs commit 6f34f24, which changes only that
check.
