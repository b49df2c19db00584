..
   ============================================================================
   007_new_netlist.rst  --  routed layout of the tightened RTL
   ============================================================================

======================================
Run 007: Routed layout of the new RTL
======================================

The RTL and the outline changed between runs 006 and 007 (the core was
fixed at RTL freeze at 2,849.76 by 1,421.28 um), so the flow ran again from
synthesis. The repair on extracted wires had a setup margin of 0.30 ns
with every gain counted. It met its target after two rounds, and the
fourth was undone for too little gain.

The flow's report after routing, with scaled extraction, is below.

.. code-block:: text

   scene       setup WNS       TNS  hold WNS       TNS
   func_slow       0.091     0.000     0.194     0.000
   func_fast       2.007     0.000     0.033     0.000
   shift_slow      4.020     0.000     0.194     0.000
   shift_fast      5.505     0.000     0.033     0.000

   antenna violations     0
   router violations      0

The clock tree of clk_core has 1,719 buffers, a latency of 1.70 to
1.83 ns and 133 ps of skew among its registers at the slow corner on
placement wires. clk_reg has 16 buffers plus 10 delay buffers ahead of its
root, which bring its mean arrival to 1.73 ns against 1.76 ns of clk_core.

The global route still exceeded its adjusted capacity by 76 tracks on 65
gcell edges, at the pin edges of the south inner SRAM row, where the global
router rates the gcells at 137 % of what detailed routing can fill. The
detailed router left no marker there. Lower adjustments were judged at
global route on this database.

======================  ==========  ============  =========  =========
M2/M3/M4-5/TM1          Overflow    Wire length   WNS, ns    TNS, ns
======================  ==========  ============  =========  =========
0.45/0.35/0.10/0.00     75          7.95 m        -0.44      -14.7
0.35/0.30/0.10/0.00     38          7.94 m        -0.57      -18.2
0.30/0.25/0.05/0.00     15          7.92 m        -0.30      -8.1
0.25/0.20/0.05/0.00     10          7.92 m        -0.35      -9.6
0.20/0.15/0.00/0.00     10          7.92 m        -0.35      -8.6
======================  ==========  ============  =========  =========

The overflow does not fall below 10 tracks, all at the SRAM pin edges, so
0.30/0.25/0.05/0.00 was taken for run 008.
