..
   ============================================================================
   028_decap_drc.rst  --  DRC of the decap fill
   ============================================================================

==============================
Run 028: DRC of the decap fill
==============================

Release 2.0 filled its gaps with plain fill cells, on the ground that the
kit's decap cells break the Metal1 spacing rule M1.b. No run recorded that,
and release 2.1's fill becomes part of the base layers that later
metal-only changes keep, so it was settled once. Release 2.0's routed
database (run 027, clean checkout of d60ea52) was finished again with the
finish stage's slew ECO and a fill of ``sg13g2_decap_8`` and
``sg13g2_decap_4`` wherever four sites or more were free, and
``sg13g2_fill_2`` and ``sg13g2_fill_1`` in the rest, placed after detailed
routing as the plain fill was. The sign-off's DRC ran on that layout alone:

.. code-block:: text

   make decap-trial DECAP_SOURCE_DIR=<clean checkout of d60ea52>/build/flow
   decap cells                 21,066 decap_8 and 11,290 decap_4 (32,356)
   signoff run signoff/azdec_decap_drc.toml --only drc --out build/decap_drc
   PASS  drc          3 of 3 items passed, 976 s
   front 0 items, back 0 items (M1.b among its rules), wells 0 items

The main decks found no marker, M1.b included, so release 2.1 fills its
gaps with decap where it fits (the finish stage and the ECO stage's refill
take the same list). As in every release run, the kit's extra rules and the
density rules were not run, and the SRAMs are black boxes. The decap cells
add 21.1 uW of leakage at the typical corner (21,066 x 791 pW + 11,290 x
396 pW from the typical Liberty) and 79 uW at the fast corner, about
0.01% of the 192 mW of the workload. The excerpt is in
``028_decap_drc/drc.txt``.

The trial used the first ``FILL_DECAP`` switch of the finish stage. A list
of decap cells alone stopped at the first gap of one site, so
the list holds the two narrow fill cells as well.
