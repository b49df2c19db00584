..
   ============================================================================
   003_first_route.rst  --  first clock tree and routed layout
   ============================================================================

============================
Run 003: First routed layout
============================

The first pass through the new stages built the clock trees on the placed
database of run 002, repaired timing at the slow and fast corners in the
functional mode, and routed with the layer adjustments of the platform
notes (Metal2 0.65, Metal3 0.50, Metal4 to TopMetal1 0.15). The SRAM clock
pins were moved one level up the tree, which took the read path from
-0.078 ns to +0.178 ns before repair.

After the clock tree, the slow corner met setup with 0.155 ns and both
corners met hold. The global route then ended with 2,899 tracks over the
adjusted capacity (1,267 of them on TopMetal1), and the detailed routes of
many nets ran around the SRAM rows. A typical net from the east end of
polyphase lane 0 went 196 um across the north inner row as the crow flies
and was routed 1,449 um, so its xnor2_1 driver saw 0.196 pF and a 2.5 ns
edge.

The cause is the placement. Of the 15,500 cells of ``u_polyphase0``, 11,662
lie in the centre band and 3,875 in the north channel, so about 700 nets
cross the north inner SRAM row and 450 the south one. Over the SRAMs only
TopMetal1 runs upright, because the macros block Metal1 to Metal4, and the
gaps between the macros are 20 um wide.

The sign-off checks on this layout read as follows.

==========================  ==================  ==============================
Check                       Result              Worst
==========================  ==================  ==============================
setup, func, slow           -1.285 ns           polyphase0 ``out_truncated[68]``
hold, func, fast            -0.029 ns           ``u_ram6`` ``B_DIN[15]``
hold, shift, slow           -0.762 ns           clk_reg to clk_core paths
output hold, shift, slow    -0.768 ns           ``scan_out[15]``
electrical                  5 items fail        129 ports without a buffer
clocks                      pass
==========================  ==================  ==============================

Three faults besides the detours came out. Shift mode was not repaired at
all, and in shift mode both clock pins are driven by one tester clock, so
the 0.6 ns clk_reg tree launched 1.1 ns before the clk_core registers it
feeds. Ports had no buffers of their own. The fast-corner hold margin of
0.1 ns set at the clock tree was used up by routing at the SRAM inputs.
Run 004 takes these on.
