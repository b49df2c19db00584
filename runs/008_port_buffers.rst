..
   ============================================================================
   008_port_buffers.rst  --  reset port buffer and final adjustments
   ============================================================================

=======================================
Run 008: Reset port buffer and sign-off
=======================================

Sign-off of run 007 failed one electrical item: ``rst_core_n`` met logic
with no buffer between. The new RTL reads the reset pin in the register
port as well as in the reset synchronizer, and the port buffer that was
placed ahead of both was taken out again by setup repair. Every input port
other than a clock is now checked at the end of the clock-tree stage and
after the repair on global routes, given a buffer if it has none, and its
buffer is kept from later repairs.

The global route now uses the adjustments chosen in run 007 (Metal2 0.30,
Metal3 0.25, Metal4 and Metal5 0.05, TopMetal1 0). It still exceeds the
adjusted capacity by 23 tracks on 22 gcell edges, all at the pin edges of
the south inner SRAM row, and the detailed route left no violation there.

The flow's report after routing, with scaled extraction, is below.

.. code-block:: text

   scene       setup WNS       TNS  hold WNS       TNS
   func_slow       0.108     0.000     0.197     0.000
   func_fast       2.011     0.000     0.028     0.000
   shift_slow      3.851     0.000     0.197     0.000
   shift_fast      5.477     0.000     0.028     0.000

Sign-off passed all eleven checks that were run on this layout (slack,
electrical, clocks, routing, antenna, placement, macros, grid, sdc,
constrained, exceptions).

=======================  ==========  ==========  ==========
Figure                   Run 003     Run 005     Run 008
=======================  ==========  ==========  ==========
setup slack, ns          -1.285      -0.163      +0.140
hold slack, ns           -0.768      +0.036      +0.016
clock latency, ns        not run     1.855       1.828
clock skew, ns           not run     0.287       0.223
clock slew, ps           not run     139         104
wire length, m           not run     6.06        5.93
router violations        not run     0           0
=======================  ==========  ==========  ==========

The kit's DRC deck (without its extra rules) and LVS passed on the
streamed GDS in a separate run of 12 minutes, with the SRAMs as black
boxes and density unchecked.

The hold slack of 0.016 ns is at the fast corner, where the flow read
0.028 ns, so the margin into the SRAMs is thin. The function, power and
drop checks and the whole sign-off were not run.
