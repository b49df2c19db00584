..
   ============================================================================
   047_density_eco2.rst  --  the kit's density rules on release 2.2's layout
   ============================================================================

===================================================
Run 047: The kit's density rules on release 2.2
===================================================

The macro carries no metal fill; only filler and decap cells fill its
rows. To tell the chip what its fill must add, the kit's density rules ran
once on release 2.2's GDS as it stands (ECO 2's layout in the project's
folder, DEF md5 88c04c59d1b5fef28a180b5427f5beb5), with the main DRC
rules, by ``signoff run signoff/azdec_eco2_density.toml --only drc --out
build/density_eco2`` on commit 2674909. It took 1,411 s, with nothing else
running.

The density rules fail, as a block without fill must: 11 rules with 82
markers, every one a minimum. No maximum is broken. The main decks (front,
back, wells) found no marker, and the GDS held every shape of the
database. Global densities over the macro's outline, from the deck's report
(``047_density_eco2/drc.txt``):

.. code-block:: text

   layer       density   kit's minimum   kit's maximum   verdict
   Activ        35.60%       35%             55%         pass
   GatPoly      17.34%       15%             --          pass
   Metal1       33.91%       35%             60%         M1.j fails
   Metal2       19.27%       35%             60%         M2.j fails
   Metal3       23.82%       35%             60%         M3.j fails
   Metal4       18.87%       35%             60%         M4.j fails
   Metal5       11.59%       35%             60%         M5.j fails
   TopMetal1    13.42%       25%             70%         TM1.c fails
   TopMetal2     0.00%       25%             70%         TM2.c fails (the
                                                         chip's layer)

In 800 x 800 um windows, Metal2, Metal4 and Metal5 fall under the 25%
minimum in 21 windows each and Metal3 in 12 (M2Fil.h to M5Fil.h); Metal1,
Activ and GatPoly meet their window rules. The chip's metal fill must
therefore bring Metal1 to Metal5, TopMetal1 and TopMetal2 to their
minimums over the macro; the macro needs none on Activ or GatPoly. The
SRAMs are the kit's black boxes in DRC; the deck's figures are taken over
the merged GDS as it is.
