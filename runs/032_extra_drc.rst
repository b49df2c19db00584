..
   ============================================================================
   032_extra_drc.rst  --  the kit's extra DRC rules on release 2.1's layout
   ============================================================================

=================================================
Run 032: The kit's extra DRC rules on release 2.1
=================================================

The release bars leave the kit's extra DRC rules out at this size, so they
were run once on release 2.1's layout (the GDS of run 030, which the
release run rebuilt byte for byte) with ``signoff run
signoff/azdec_extra_drc.toml --only drc --out build/extra_drc``, on one
core beside the release run. It took 4,513 s.

The check passed with no marker: the main decks (front, back, wells) and
the six extra decks each reported 0 items (``032_extra_drc/drc.txt``), with
the spare clusters and the decap fill in the layout. The SRAMs are the kit's
black boxes and were not checked inside, and the density rules were not
run.
