..
   ============================================================================
   023_extra_drc.rst  --  the kit's extra DRC rules on release 2.0's layout
   ============================================================================

===================================================
Run 023: The kit's extra DRC rules on release 2.0
===================================================

The release bars leave the kit's extra DRC rules out at this size, so they
were run once on release 2.0's layout (the GDS of commit 55f21fd, which the
release run rebuilt byte for byte) with ``signoff run
signoff/azdec_extra_drc.toml --only drc --out build/extra_drc``. The
configuration includes the shared layout settings and the requirements'
limits and does not leave the extra rules out. It ran on one core beside
the sign-off of run 022 and took 2,994 s.

The check passed with no marker: the main decks (front, back, wells) and
the six extra decks each reported 0 items (``023_extra_drc/drc.txt``). The
SRAMs are the kit's black boxes and were not checked inside, and the
density rules were not run.

A first run on the layout of c21f849 (before the fanout fix of the SRAM
lead buffers) also passed, in 3,241 s.
