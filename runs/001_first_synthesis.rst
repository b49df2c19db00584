..
   ============================================================================
   001_first_synthesis.rst  --  first full-size synthesis
   ============================================================================

===============================
Run 001: First full-size synthesis
===============================

The first synthesis of the complete RTL (commit 556dabc, ``LANES = 2``) gave
104,117 cells and 9,111 flops, against the requirements' 105,000 cells, so
``LANES`` stays at 2. The count is by unit below, with buffers and ties shown
apart. Areas are Liberty areas before scan; every flop is swapped to a
63.5 um2 scan flop later, which adds about 0.13 mm2.

==================  ======  =====  =======  ====  =========  =========
Unit                Cells   Flops  Buffers  Ties  Cell um2   Flop um2
==================  ======  =====  =======  ====  =========  =========
u_seed              16,773  2,794  943      0     260,994    136,893
u_polyphase1        15,830  800    196      0     184,463    39,334
u_polyphase0        15,804  807    200      0     184,263    39,690
u_reramp1           8,869   311    273      0     97,542     15,236
u_reramp0           8,838   316    199      0     96,637     15,480
u_deramp0           6,285   526    120      0     81,029     25,813
u_deramp1           6,279   508    105      0     80,304     24,943
u_psum              3,943   896    536      0     74,276     44,063
u_regs              3,403   762    368      0     60,314     37,329
u_rr_phasor0 .. 1   3,185   73     185      0     31,099     3,576
u_dr_phasor0 .. 1   3,185   73     185      0     31,099     3,576
u_out               1,324   272    109      0     22,629     13,327
u_dr_phase          1,313   226    39       0     21,199     11,100
u_rr_phase          1,312   226    40       0     21,125     11,091
u_axis_in           536     135    58       0     10,074     6,617
u_reg_port          384     124    33       0     8,257      6,075
u_line_ctrl         258     114    12       0     6,953      5,599
top                 226     2      65       2     2,121      98
total               104,117 9,111  4,036    2     1,336,576  446,994
==================  ======  =====  =======  ====  =========  =========

The phasor rows are per instance (four instances). The seed unit is the
largest single unit, because it holds 36 values of 60 bits (initial and
running values of both recursions) and its multiplier. The plan's estimate
of 8,000 to 12,000 cells for all recursions, seeds, registers and control
was low: those units come to about 22,000 here. The four phasor tables came
to about 12,700 cells, at the low end of the plan's 12,000 to 20,000.

Synthesis estimated the slow-corner clock missed by 0.64 ns, on the first
stages of the multipliers (reramp 24x10 and 24x9, polyphase 12x16, deramp
16x10). Each multiplier was then split over one more register stage; the
next records show the effect.
