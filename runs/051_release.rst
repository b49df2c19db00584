..
   ============================================================================
   051_release.rst  --  release 2.3 from a clean checkout, one command
   ============================================================================

=======================================================================
Run 051: Release 2.3 from a clean checkout in one make signoff-release
=======================================================================

Commit 84e7271 was cloned into an empty folder beside the locked limits and
built with ``make signoff-release SIGNOFF_JOBS=8``, with nothing else
running on the machine. The command ended with exit 0 after 4,882 s. It
built release 2.1's layout, ECO 2 on it and ECO 3 on ECO 2's, then signed
off release 2.3 at both grades under the release bars, each with its own
checks, and ran the saturation bench on the final netlist beside them.

.. code-block:: text

   disk check                            106.8 GB free, 30 GB asked
   synthesis to GDS, release 2.1         DEF md5 ab1905cfb33b1eb0d66cd999b69b7426
   ECO 2 stage, release 2.2              DEF md5 88c04c59d1b5fef28a180b5427f5beb5;
                                         no cell changed, 168 nets rerouted
   ECO 3 stage, release 2.3              DEF md5 967dca9ae636783e73568e6083301d00,
                                         equal to run 048; no cell changed,
                                         29 nets rerouted, all touched by the stage
   azdec_eco3, --release                 SIGNOFF PASS, 31 checks with the record
   own checks, ECO 3's layout, 155 MHz   pass: scan, four-state, own timing
                                         (+0.089 ns), drop, floorplan check with
                                         the 101 taken spares and its negative
                                         tests, GDS against release 2.2 (Metal1 to
                                         Metal5, Via1 to Via4 only) and its
                                         negative test, equivalence proof of the
                                         ECO's netlist against the patched RTL
   azdec_eco3_175mhz, --release          SIGNOFF PASS, 31 checks with the record
   own checks, ECO 3's layout, 175 MHz   pass: scan, four-state, own timing
                                         (+0.077 ns), drop, floorplan check
   saturation bench, ECO 3's netlist     BENCH PASS in 3,944 s: 66,076 saturated
                                         output beats and 107 lines ended early,
                                         SAT_COUNT and SHORT_COUNT swept with the
                                         read and the clear

The record check found run 049's figures again at both configurations, so
setup (+0.710 and +0.143 ns), hold (+0.049 ns), power (192.9 and 213.9 mW)
and drop (0.169 and 0.191%) are release 2.2's. The verdict lines of every
check are in ``051_release/signoff.txt``, and the own checks, drop tables
and saturation bench in ``051_release/own_checks.txt``. CI ran before it on
the same commit, not beside it (run 050).

Not run here: the sign-offs of releases 2.1 and 2.2 (run 045 on 552bb40;
``RELEASE_SIGNOFFS`` names them again), the kit's extra DRC rules and
density rules, and power at the slow and fast corners.
