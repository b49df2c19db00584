..
   ============================================================================
   038_release.rst  --  release 2.2 sign-off from a clean checkout
   ============================================================================

===========================================
Run 038: Release 2.2 from a clean checkout
===========================================

Commit 114d640 was cloned into an empty folder beside the locked limits, so
the lock was judged, and built with ``make signoff-release SIGNOFF_JOBS=8``.
A first clone of the commit before it (da50e3d) had stopped at the ECO
stage, whose log folder a clean build lacked; 114d640 makes it.

The release command rebuilt release 2.1's layout (DEF md5
ab1905cfb33b1eb0d66cd999b69b7426, as in runs 030 and 031) and ECO 2's
(md5 88c04c59d1b5fef28a180b5427f5beb5, as in runs 036 and 037), then ran
the four sign-offs and the two saturation benches as three makes side by
side. Two of these makes raced on the same temporary stamp file, so the
sign-offs of ``azdec``, ``azdec_175mhz`` and ``azdec_eco2`` did not start
(``038_release/stamp_race.txt``); the command ended with exit 2 after
4,703 s. ``azdec_eco2_175mhz`` and both saturation benches ran to the end.
The three missing sign-offs were then run in the same clone, on the same
build, by the release command's own targets with the release bars
(``make -k signoff-155mhz signoff-175mhz signoff-eco2-155mhz
SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8``), one after the other. The stamp
race is fixed in the commit after this run (each make writes its own
temporary file); no single ``make signoff-release`` has yet run to the end
on release 2.2.

.. code-block:: text

   make signoff-release (first part)        exit 2 after 4,703 s (stamp race)
     synthesis to GDS, release 2.1         DEF md5 ab1905cf..., equal to run 031
     ECO 2 stage                           DEF md5 88c04c59..., equal to run 036,
                                           168 nets rerouted, no cell changed
     azdec_eco2_175mhz, --release          SIGNOFF PASS, 31 checks with the record
     own checks, ECO layout, 175 MHz       pass
     saturation bench, release 2.1 netlist BENCH PASS in 3,871 s
     saturation bench, ECO netlist         BENCH PASS in 3,855 s: 107 lines ended
                                           early, SHORT_COUNT swept with the read
                                           and the clear
   make -k signoff-155mhz ... (second part) exit 0 after 5,304 s
     azdec, --release                      SIGNOFF PASS, 30 checks with the record
     own checks and drop, 155 MHz          pass
     azdec_175mhz, --release               SIGNOFF PASS, 30 checks with the record
     own checks and drop, 175 MHz          pass
     azdec_eco2, --release                 SIGNOFF PASS, 31 checks with the record
     own checks, ECO layout, 155 MHz       pass: scan, four-state, timing, drop, floorplan
                                           check with the taken spares, GDS
                                           comparison, equivalence proof

The verdict lines are in ``038_release/`` (``signoff_eco2_175mhz.txt`` and
``signoff_three.txt``), the own checks in ``own_checks.txt`` and the
saturation benches' lines in ``saturation_netlist.txt``. The record checks
found the figures of runs 030 and 036 again. The machine was shared with
CI (runs 037 and 040) and with run 039.
