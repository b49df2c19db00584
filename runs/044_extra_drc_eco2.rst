..
   ============================================================================
   044_extra_drc_eco2.rst  --  the kit's extra DRC rules on release 2.2's layout
   ============================================================================

=================================================
Run 044: The kit's extra DRC rules on release 2.2
=================================================

The release bars leave the kit's extra DRC rules out at this size, so they
were run once on release 2.2's layout (ECO 2's GDS in the project's folder,
DEF md5 88c04c59d1b5fef28a180b5427f5beb5, which runs 036, 042 and 043
rebuilt byte for byte) with ``signoff run
signoff/azdec_eco2_extra_drc.toml --only drc --out build/extra_drc_eco2``
on commit a7513f5 with that configuration added, on one core. It took
4,491 s; beside it ran run 043, whose memory it helped to exhaust.

The check passed with no marker: the deck ran 862 KLayout rules, and the
main decks (front, back, wells) and the six extra decks each reported 0
items (``044_extra_drc_eco2/drc.txt``), as on release 2.1 (run 032). The
GDS held every shape of the database. The SRAMs are the kit's black boxes
and were not checked inside, and the density rules were not run.
