..
   ============================================================================
   029_spare_layout.rst  --  release 2.1 layout with spare clusters
   ============================================================================

============================================
Run 029: Release 2.1 layout with spare cells
============================================

1. Setup
========

Release 2.0's netlist (the RTL is unchanged) was taken through the flow with
the spare stage of the specification, section 10, at 8 router threads. The
first pass ran at 6 threads beside the rebuild of run 027 and gave the same
DEF byte for byte as the 8-thread run (md5 4b9bcb2e...). With plain fill it
was signed off at 155 MHz once in the project's folder (29 checks, SIGNOFF
PASS, ``rtl``, ``equiv``, ``lvs``, ``electrical`` and ``structure``
included). That run was stopped before the 175 MHz configuration, when the
decap trial (run 028) came back clean, and the finish stage was rerun with
the decap fill (DEF md5 ab1905cf...). Run 030 signs that layout off.

2. Spares
=========

The scan stage placed 61 clusters, 2,440 cells (54 on the grid, 4 around
``u_regs`` and 3 around ``u_out``), and stitched the 122 spare flops into the
chains:

.. code-block:: text

   spares: u_regs zone around 881.4 645.3 um: 2 grid clusters, 4 added
   spares: u_out zone around 2792.0 681.0 um: 3 grid clusters, 3 added
   spares: 61 clusters, 2440 cells
   scan: chain  0  clk_core    701 flops      (chains 0 to 13; chain 14 688)
   scan: chain 15  clk_reg      85 flops

The floorplan check on the routed layout (``make check-final``) reads, among
its other items:

.. code-block:: text

   spare clusters 61 of 61 planned, each of 40 cells: 31 in the mix, 8 tie-low for 60 low pins at 8 a tie, 1 tie-high
   spare distance, worst site per region: west 220.2 um, east 227.6 um, south_channel 207.7 um,
     tight end 261.0 um, north_channel 212.6 um, centre 230.1 um
   u_regs spare zone within 300 um of (1024.2, 619.3) um: clusters 39 40 41 48 54 55 56 57, 16 flops and 216 gates
   u_out spare zone within 300 um of (2793.8, 726.7) um: clusters 13 14 15 17 58 59 60, 14 flops and 189 gates
   spare wiring of 122 flops, 120 on clk_core and 2 on clk_reg (cluster 20), clocks traced through the tree, faults found: 0
   dont_touch on 2318 of 2318 spare gates, ties and diodes and on 0 of 122 spare flops

``u_regs`` moved about 143 um east between the rough placement that sized
its zone and the final placement, so both zones hold more clusters than
the 6 they were sized for. The clock tree took 10,526 ``clk_core`` and 85
``clk_reg`` sinks. Legalization after the tree and repair shifted 228 of
the 2,440 spare cells by a few sites, which the final checks read.

3. Against release 2.0
======================

The table compares the flow's figures with release 2.0's layout as rebuilt
in run 027. Flow slack is the router's, on the nominal extraction with the
capacitance scaled by 1.12 (slow) and 0.88 (fast); the sign-off's figures
are in run 030.

=============================================  ===================  ===================
Figure                                         Release 2.0          Release 2.1
=============================================  ===================  ===================
scan flops, longest ``clk_core`` chain         10,465, 693          10,587, 701
cells in the DEF, fill and decap left out      132,428              134,714
placed utilization                             67.7%                68.5%
channel density, south / north                 66.9% / 69.6%        67.1% / 68.8%
centre band density                            66.4%                68.9%
placed setup WNS (ideal clocks, lead SDC)      +0.04 ns             +0.07 ns
least SRAM lead at the tree, slow corner       0.981 ns             0.810 ns
global route over the adjusted capacity        24 tracks, 138% at   20 tracks, 139% at
                                               (2,088, 374) um      (2,002, 374) um
global-route setup WNS before / after repair   -3.85 / -0.92 ns     -3.94 / -0.28 ns
slew ECO buffers                               11                   36
final setup, func, slow / fast                 +0.154 / +1.780 ns   +0.077 / +1.815 ns
final hold, func, slow / fast                  +0.302 / +0.099 ns   +0.288 / +0.088 ns
final setup, shift, slow                       +3.796 ns            +3.459 ns
route markers and loops                        0                    0
fill                                           plain                decap where it fits
=============================================  ===================  ===================

The spares cost no closure step: the placed slack, the global-route overflow
and the repair at global route all came out better than release 2.0's, and
the routed setup margin at 5.714 ns fell by 0.077 ns, of which 0.012 ns
came with the decap fill's Metal1 in the extraction. The spare clusters add
their own wiring only inside each cluster. Nothing was rerun for closure.
