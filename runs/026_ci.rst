..
   ============================================================================
   026_ci.rst  --  CI of release 2.0's records from a clean clone
   ============================================================================

===========================================
Run 026: CI from a clean clone of dd8b33f
===========================================

``.ci/run`` ran from a clean clone of commit dd8b33f (release 2.0's code,
d60ea52, with its records and the timing summary's mode fix) beside the
locked limits, with an empty HOME and nothing else on the machine. It
passed (``ci: 15 passed, 0 failed``) in 2,367 s. The step times are in
``026_ci/ci.txt``. The steps past five minutes were the reset bench at six
pairs of clock rates (397 s), the flow through detailed routing and the
slew ECO (441 s), and the layout checks at 155 MHz (494 s) and 175 MHz
(327 s).
