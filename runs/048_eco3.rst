..
   ============================================================================
   048_eco3.rst  --  ECO 3 on release 2.2's routed database, and its checks
   ============================================================================

========================================================================
Run 048: ECO 3, the register port's resets, in metal only on release 2.2
========================================================================

The register port of releases 2.1 and 2.2 cleared each end of the
handshake from either reset pin through a synchronizer that asserts
asynchronously. So ``rst_reg_n`` alone cleared the core's access strobe
between ``clk_core`` edges, and ``rst_core_n`` alone cleared ``reg_ack``
and ``reg_rdata`` between ``clk_reg`` edges. The changed reset bench of the
lock fails on that port (``make reset-bench-frozen``):

.. code-block:: text

   ERROR at 6842.326 ns (rst_core_n at clk_reg cycle 7 of a write, write after, phase 0.311 ns):
     reg_ack and reg_rdata changed from 1, 0x00004b5e to 0, 0x00000000 at the assertion of rst_core_n alone

Patch ``eco/0007`` mends the cause in both directions (specification,
sections 3.2 and 12), and ``make eco3-route-all`` maps it onto spares of
release 2.2's routed database (DEF md5 88c04c59..., rebuilt byte for byte
from a clean build folder in this run, as was release 2.1's, ab1905cf...).
The work was done in the project's folder on commits 78e91d2 to abad79c.

Edit and route
--------------

.. code-block:: text

   spares taken       nor2 1, mux2 1, inv_2 5 (clusters 20 and 01)
   cells              0 added, 0 removed, 0 resized, 0 moved
   nets touched       29, largest half perimeter u_reg_port.request 367.1 um
   route, first try   1 marker: Metal Spacing on Metal1 between net5807 and
                      rebuffer5811 (the access to the buffer's input pin)
   route, kept        vias on Metal1 pins inside the pin: 0 markers,
                      0 held nets released, 29 nets rerouted
   final DEF md5      967dca9ae636783e73568e6083301d00

The marker named no held net, so the stage could release none. Keeping the
Metal1 pin vias inside their pins is ECO 3's own setting
(``ECO_PIN_VIA_LAYER``); ECO 2's route is unchanged by it and still gives
its DEF byte for byte.

Timing of the routed change (the stage's own extracted timing, 175 MHz SDC):

.. code-block:: text

   layout            setup WNS   hold WNS (fast)   worst rdata_q setup
   release 2.2        +0.077       +0.089            +0.285 (rdata_q[2])
   ECO 3              +0.077       +0.089            +0.273 (rdata_q[2])

The edit's placement estimate before the route read -0.544 ns at the slow
corner, on ECO 2's long nets estimated from placement; the routed figures
above replace it.

Checks
------

.. code-block:: text

   equivalence, ECO netlist against the patched RTL    proved (make eco3-equiv)
   sign-off crossings, azdec_eco3                      34 unlisted at first: each end's
                                                       synchronizer into the other domain's
                                                       toggle and read data clears; pass with
                                                       their entry (listed, not verified)
   sign-off frozen, azdec_eco3                         pass, 5 of 5
   reset bench, six pairs, ECO 3's copy                6 of 6 pass, 40,410 cases
   port check, six pairs, ECO 3's copy                 6 of 6 pass, 400 resets each
   negative test, seven faults                         7 of 7 caught; the reset bench alone
                                                       misses two (core end never cleared by
                                                       rst_reg_n, toggles cleared by either
                                                       end alone), which the port check catches;
                                                       run 049 adds an eighth
   frozen port                                         fails the reset bench and the port check

Not run here: the whole sign-off of the two ECO 3 configurations (run 049),
the release command (run 050), the hand-off views and power at the slow and
fast corners of ECO 3's layout.
