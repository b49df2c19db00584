..
   ============================================================================
   045_release.rst  --  release 2.2 from a clean checkout, one command
   ============================================================================

=======================================================================
Run 045: Release 2.2 from a clean checkout in one make signoff-release
=======================================================================

Commit 552bb40 was cloned into an empty folder beside the locked limits and
built with ``make signoff-release SIGNOFF_JOBS=8``, with nothing else
running on the machine. The command ended with exit 0 after 7,085 s. It
replaces run 038, in which three of the four sign-offs had to be finished
by their targets after a stamp race; here every step ran inside the one
command.

.. code-block:: text

   disk check                            107.9 GB free, 30 GB asked
   synthesis to GDS, release 2.1         DEF md5 ab1905cfb33b1eb0d66cd999b69b7426,
                                         equal to runs 030, 031 and 038
   ECO 2 stage                           DEF md5 88c04c59d1b5fef28a180b5427f5beb5,
                                         equal to runs 036 and 038; no cell changed,
                                         168 nets rerouted, all touched by the stage
   azdec, --release                      SIGNOFF PASS, 30 checks with the record
   own checks and drop, 155 MHz          pass (own timing worst +0.088 ns)
   azdec_175mhz, --release               SIGNOFF PASS, 30 checks with the record
   own checks and drop, 175 MHz          pass (own timing worst +0.077 ns)
   azdec_eco2, --release                 SIGNOFF PASS, 31 checks with the record
   own checks, ECO layout, 155 MHz       pass: scan, four-state, timing, drop,
                                         floorplan check with the taken spares and
                                         its negative tests, GDS comparison and its
                                         negative test, equivalence proof
   azdec_eco2_175mhz, --release          SIGNOFF PASS, 31 checks with the record
   own checks, ECO layout, 175 MHz       pass: scan, four-state, timing, drop,
                                         floorplan check
   saturation bench, release 2.1 netlist BENCH PASS in 3,232 s
   saturation bench, ECO netlist         BENCH PASS in 3,078 s: 107 lines ended
                                         early, SHORT_COUNT swept with the read
                                         and the clear

Sign-off figures (each configuration's report):

.. code-block:: text

   configuration        setup ns   hold ns   power mW (typ)   drop %
   azdec                 +0.711    +0.049        193.7         0.169
   azdec_175mhz          +0.143    +0.049        214.8         0.191
   azdec_eco2            +0.710    +0.049        192.9         0.169
   azdec_eco2_175mhz     +0.143    +0.049        213.9         0.191

The record check found the figures of runs 030 and 036 again at all four
configurations. The verdict lines of every check are in
``045_release/signoff.txt``, and the own checks, drop tables, equivalence
proof and saturation benches in ``045_release/own_checks.txt``. CI ran
after it, not beside it (run 046).
