..
   ============================================================================
   043_release.rst  --  release 2.2 from a clean checkout, stopped
   ============================================================================

=====================================================
Run 043: Release 2.2 from a clean checkout, stopped
=====================================================

Commit a7513f5 was cloned into an empty folder beside the locked limits and
built with ``make signoff-release SIGNOFF_JOBS=8``, to replace run 038's
split release run by one command. The disk check passed (108.6 GB free).
The run rebuilt release 2.1's DEF (md5 ab1905cfb33b1eb0d66cd999b69b7426)
and ECO 2's (md5 88c04c59d1b5fef28a180b5427f5beb5) byte for byte. It was
stopped after 2 hours, before the sign-off of ``azdec_eco2_175mhz``, with
two faults found (``043_release/verdicts.txt``):

.. code-block:: text

   azdec, --release               SIGNOFF PASS, 30 checks with the record
   own checks and drop, 155 MHz   pass
   azdec_175mhz, --release        killed by the kernel for want of memory after
                                  its power check (a 12.3 GB process,
                                  043_release/oom.txt); own checks and drop pass
   azdec_eco2, --release          SIGNOFF PASS, 31 checks with the record
   own checks, ECO layout, 155    all pass but the timing check's negative
                                  test, whose log folder did not exist yet
   saturation bench, both final   BENCH PASS in 3,596 s and 3,501 s
   netlists

Causes and changes:

- Memory. The kit's extra DRC rules on ECO 2's GDS (run 044) had been
  started beside the release run, whose three makes already hold a
  sign-off and two netlist simulations. Together they passed the 47 GB of
  the machine. Nothing else runs beside the next release run.
- The negative test of the timing check writes its log into the check
  folder, which another check of the same make had not yet made when the
  three makes ran in this order. Run 038 ran these checks one after the
  other and did not meet it. 552bb40 makes the folder first.

Run 045 is the release run of 552bb40.
