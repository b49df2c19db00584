..
   ============================================================================
   039_views_power.rst  --  release 2.2 views, timing summary and power
   ============================================================================

======================================================
Run 039: Release 2.2 views, timing summary and power
======================================================

On the ECO layout of run 036 (the same DEF as CI's, md5 88c04c59...), in
the project folder, beside the release run:

- ``make eco-views``: the hand-off views of release 2.2 in build/eco/views/
  (GDS, netlist, SPEF and Liberty at each mode and corner, LEF, SDCs and
  the spare list) and their checks with their negative tests passed
  (``039_views_power/view_checks.txt``). The spare list marks 94 spares
  taken, each with its net. The abstract failed its first comparison with
  release 2.1's, byte for byte, because the views list the supply pins in
  another order; compared pin by pin (``checks/lef_equal.py``) the two
  are equal, 251 pins and 28 other lines, and a copy with one VDD stripe
  0.04 um shorter fails.
- ``make eco-timing-summary``: the three modes with the hand-off SDCs and
  the 155 MHz sign-off's parasitics (``039_views_power/timing_summary.txt``):
  setup +0.715, +0.140 and +3.485 ns at the slow corner in ``func``,
  ``func_175mhz`` and ``shift``, hold +0.049 ns at the fast corner.
- ``make eco-power-corners``: the sign-off's power check at both grades and
  three corners (``039_views_power/power_corners.tsv``), 43 minutes for all
  three steps: 192.9 and 213.9 mW at the typical corner, 160.0 and 177.4 mW
  at the slow and 239.1 and 265.1 mW at the fast.
