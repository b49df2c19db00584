..
   ============================================================================
   049_record_eco3.rst  --  whole sign-off of ECO 3 at both grades, recorded
   ============================================================================

==================================================================
Run 049: Whole sign-off of release 2.3 at both grades, with record
==================================================================

``make signoff-eco3-155mhz SIGNOFF_FLAGS=--record``, then the same at
175 MHz, ran in the project's folder on run 048's layout (commit 4c8d095
for the configurations; the layout builds the same from every later
commit). Each is the whole sign-off, 30 checks, followed by the project's
own checks on ECO 3's layout. They wrote the 32 figures of ``azdec_eco3``
and ``azdec_eco3_175mhz`` to runs/signoff.csv, against which the release
run's record check compares.

.. code-block:: text

   azdec_eco3, --record            SIGNOFF PASS, 30 passed; rebuilt, levels, faults,
                                   record not applicable; about 24 minutes
   own checks, 155 MHz             pass: scan shift, four-state, own timing (+0.089 ns),
                                   drop, floorplan check with all 101 taken spares and its
                                   negative tests, GDS against release 2.2 (Metal1 to
                                   Metal5, Via1 to Via4 only) and its negative test,
                                   equivalence proof
   azdec_eco3_175mhz, --record     SIGNOFF PASS, 30 passed; about 22 minutes
   own checks, 175 MHz             pass: scan shift, four-state, own timing (+0.077 ns),
                                   drop, floorplan check

Figures of the two reports:

.. code-block:: text

   configuration        setup ns   hold ns   power mW (typ)   drop %   nets rerouted
   azdec_eco2 (045)      +0.710    +0.049        192.9         0.169       168
   azdec_eco3            +0.710    +0.049        192.9         0.169        29
   azdec_eco2_175mhz     +0.143    +0.049        213.9         0.191       168
   azdec_eco3_175mhz     +0.143    +0.049        213.9         0.191        29

The crossings check passed with the ECO's clear of the toggles and the held
read data listed as ``other``: it takes that entry on its reason and does
not verify it. The reset bench and the port check cover that clear.

The mutant check drew one survivor at 175 MHz that the twelve bench runs
leave alive: ``back_rst_n`` stuck at 0 in ``toggle_rst_n``, so that the
toggles and the held read data are cleared by the front end alone. The
check passes (93.3% by the bench alone, 100% of control mutants). The port
check catches that fault, which is now the eighth fault of
``make eco3-reset-negative``: all eight are caught, and the reset bench
alone misses three. ``make eco3-views`` built release 2.3's views and
passed their checks; the abstract equals release 2.1's (251 pins), and the
spare list marks 101 spares taken. The verdict lines of every check are in
``049_record_eco3/signoff.txt``.

Not run here: the release command on a clean checkout (run 050), the kit's
extra DRC rules and density rules on ECO 3's GDS, power at the slow and fast
corners.
