..
   ============================================================================
   ir_feeds.rst  --  supply feeds from the chip grid and static drop
   ============================================================================

azdec: Supply Feeds from the Chip Grid
======================================
1. Feed pattern
---------------
The supply pins are north-south TopMetal1 straps at x = 35.08 + 100k um (VDD) and 85.08 + 100k um (VSS).
The chip must cross the block with east-west TopMetal2 stripes, one of each net at least every 200 um at any
offset, and a TopVia2 array wherever a stripe meets a strap of its own net (``flow/ir_sources.py`` lists them).

2. Static drop
--------------
The table gives the worst drop on run 009's layout at its 191.2 mW (typical corner), with VDD stripes at
y = pitch / 4 + k pitch and VSS half a pitch later. The limit is 3%. Estimates are ``make ir-estimate`` (under 1.81
and 3.80 mV at offsets in eighths of the pitch), and the sign-off ran ``--only power,ir`` on the same feeds.

=====  =========  ===============================  ===============================
Pitch  Feeds      Estimate VDD / VSS               Sign-off VDD / VSS
=====  =========  ===============================  ===============================
200    203 / 196  1.57 / 1.81 mV (0.131 / 0.151%)  1.13 / 1.10 mV (0.094 / 0.092%)
400    116 / 84   1.88 / 2.35 mV (0.157 / 0.196%)  1.49 / 2.02 mV (0.124 / 0.168%)
=====  =========  ===============================  ===============================
