..
   ============================================================================
   004_layers_and_modes.rst  --  crossing capacity, shift mode, port buffers
   ============================================================================

========================================
Run 004: Crossing capacity and shift mode
========================================

The global route of run 003 was judged first. With TopMetal1 given every
track that its straps leave, and Metal2 and Metal3 eased, the remaining
overflow moved into the 20 um gaps between the macros. The table gives the
global-route figures on the same clock-tree database.

===========================  ==========  ============  =========  =========
Adjustments M2/M3/M4-5/TM1   Overflow    Wire length   WNS, ns    TNS, ns
===========================  ==========  ============  =========  =========
0.65/0.50/0.15/0.15          2,899       8.43 m        -1.27      -75.7
0.65/0.50/0.15/0.00          737         8.28 m        -0.77      -18.6
0.55/0.45/0.15/0.00          308         8.27 m        -1.07      -16.5
0.45/0.35/0.10/0.00          131         8.23 m        -1.63      -10.0
===========================  ==========  ============  =========  =========

The last row was kept. Its worst slack is one detoured net, and the total
went down with each step. A full setup repair on these global routes resized
the whole netlist and was taken back as worse, while a repair that changes
only the cells of failing paths reached -0.10 ns (TNS -0.14 ns).

Both modes are now timed together at both corners in every layout stage
(``flow/scenes.tcl``), so hold repair sees the scan shift paths too. The
clk_reg tree gets a chain of buffers ahead of its root until its mean
arrival matches that of clk_core in shift mode: 11 buffers took it from
0.56 ns to 1.74 ns against 1.75 ns. Every port now has a buffer of its own.

After the clock tree all four scenes met setup and hold (func slow setup
+0.041 ns, fast hold +0.097 ns). After routing, the slow corner read
-0.699 ns (TNS -6.65 ns), again on nets that the detailed router took
around an SRAM row, and hold was +0.019 ns at the fast corner.
