..
   ============================================================================
   025_ci.rst  --  CI of the 175 MHz flow from a clean clone
   ============================================================================

============================================
Run 025: CI from a clean clone of c21f849
============================================

``.ci/run`` ran from a clean clone of commit c21f849 beside the locked
limits, with an empty HOME, and passed (``ci: 15 passed, 0 failed``) in
about 2,640 s. It shared the machine with the first whole sign-off of that
layout and a layout run, so its times are longer than alone. The step times
are in ``025_ci/ci.txt``; the steps past five minutes were the reset bench at
six pairs of clock rates (505 s), the flow through detailed routing and the
slew ECO (525 s), and the layout checks at 155 MHz (498 s) and 175 MHz
(334 s).

The later commits up to the release commit d60ea52 change the SRAM lead
buffers' choice of tree net (cts.tcl, settings.tcl), the four-state check's
expected ID and the records. CI was not run again on d60ea52 in this run;
the release run (run 024) built and checked that commit's layout.
