..
   ============================================================================
   integration.rst  --  integration notes of the azdec hard macro
   ============================================================================

==========================================
azdec: Integration Notes of the Hard Macro
==========================================

1. Block
========

``azdec`` is delivered as a flat hard macro (LEF class BLOCK) with its
supplies on TopMetal1 straps and its signal pins on three die edges. The
chip grid on TopMetal2 feeds the straps from above. These notes describe the
routed layout of commit 9c9c7bc. Run 011 (commit 31e70b0) ran the
sign-off's slack, clocks, electrical, routing, antenna and placement checks
on this layout, and all six passed, and the whole sign-off of the same
layout (run 012) passed every check. Every figure names the run it comes
from.

The outline is given below. The origin is the lower-left corner of the die,
the LEF has no ORIGIN offset, and the block is placed in R0. The edges in
section 2 hold for R0 only.

=====================  ===============================  ==========================
Item                   Value                            Source
=====================  ===============================  ==========================
die                    2,869.92 x 1,443.96 um           LEF SIZE, DEF DIEAREA
die area               4.144 mm2                        run 011, placement
core                   2,849.76 x 1,421.28 um           run 011, placement
core margins           10.08 um (west, east),           flow/settings.tcl
                       11.34 um (south, north)
orientation            R0                               LEF FOREIGN azdec 0 0
=====================  ===============================  ==========================

2. Signal pins
==============

All 249 signal pins are 0.20 x 0.72 um rectangles that touch the die edge.
The north edge has no pins. The input stream faces west and the output stream
east, both on Metal3 around the centre line. The clocks, resets, register
port and scan pins lie on the south edge on Metal2. Bit 0 of each bus is at
the low end of its span. The pins are listed below by edge, with the centre
of each pin along its edge (y on the west and east edges, x on the south
edge).

=====  ======  ======================  ==================  =========
Edge   Layer   Pins                    Centre, um          Pitch, um
=====  ======  ======================  ==================  =========
west   Metal3  s_axis_tdata[0:63]      602.28 to 734.58    2.10
west   Metal3  s_axis_tvalid           736.68
west   Metal3  s_axis_tready           738.78
west   Metal3  s_axis_tlast            740.88
west   Metal3  s_axis_tuser            742.98
east   Metal3  m_axis_tdata[0:63]      602.28 to 734.58    2.10
east   Metal3  m_axis_tvalid           736.68
east   Metal3  m_axis_tready           738.78
east   Metal3  m_axis_tlast            740.88
east   Metal3  m_axis_tuser            742.98
south  Metal2  clk_core                90.24
south  Metal2  rst_core_n              92.64
south  Metal2  clk_reg                 95.04
south  Metal2  rst_reg_n               97.44
south  Metal2  reg_req                 99.84
south  Metal2  reg_we                  102.24
south  Metal2  reg_addr[0:7]           104.64 to 121.44    2.40
south  Metal2  reg_wdata[0:31]         123.84 to 198.24    2.40
south  Metal2  reg_ack                 200.64
south  Metal2  reg_rdata[0:31]         203.04 to 277.44    2.40
south  Metal2  scan_en                 279.84
south  Metal2  scan_mode               282.24
south  Metal2  scan_in[0:15]           284.64 to 320.64    2.40
south  Metal2  scan_out[0:15]          323.04 to 359.04    2.40
=====  ======  ======================  ==================  =========

Every input has a buffer behind its pin (run 011, electrical). The timing
views count each input as driven by sg13g2_buf_4 and each pin as loaded with
10 fF.

3. Supplies
===========

3.1 Supply pins
---------------

VDD and VSS are north-south straps on TopMetal1, 4.0 um wide, 100 um apart
within a net and 50 um apart between the nets. The table gives the strap
centres, with k counting from 0.

======  =====  ====================  ==========================================
Net     Count  Centre x, um          Extent in y, um
======  =====  ====================  ==========================================
VDD     29     35.08 + 100 k         11.12 to 1,432.84
VSS     28     85.08 + 100 k         11.12 to 1,432.84 (the three straps at
                                     each end, 10.71 to 1,433.25)
======  =====  ====================  ==========================================

3.2 Chip grid
-------------

The chip must cross the block with east-west TopMetal2 stripes, at least one
of each net every 200 um at any offset, and place a TopVia2 array wherever a
stripe meets a strap of its own net. ``flow/ir_sources.py`` lists these
crossings (203 for VDD and 196 for VSS at a 200 um pitch), and the sign-off's
IR check feeds the block only there (doc/ir_feeds.rst). With these feeds the
static drop at the fast corner, where the power is highest, is given below.
The run is "run 011, power and IR at fast_1p32V_m40C" (``signoff run --only
power,ir`` with the corner set in a copy of signoff/azdec.toml). The limit is 3% on each rail.

=====  ==========  ===================================================
Net    Drop        Worst point
=====  ==========  ===================================================
VDD    1.31 mV     0.099%, clock buffer at (305.74, 369.95) um
VSS    1.54 mV     0.117%, flop of ``u_deramp1`` at (18.18, 435.00) um
=====  ==========  ===================================================

3.3 Power
---------

The table gives the power of the routed netlist on the sign-off's workload
(41.39 us at 6.45 ns on ``clk_core`` and 20 ns on ``clk_reg``) at each corner.
The runs are "run 011, power at CORNER" (``signoff run --only power`` with the
corner set in a copy of signoff/azdec.toml, on the layout of commit 9c9c7bc). The bench in the working
tree held one more test than at 9c9c7bc (``slow_core``), which the workload
does not run. The activity comes from a simulation without cell delays, so
glitch power is left out.

=======================  ===============  ===============  ===============
Figure                   slow_1p08V_125C  typ_1p20V_25C    fast_1p32V_m40C
=======================  ===============  ===============  ===============
total                    156.2 mW         188.5 mW         234.2 mW
supply current           145 mA           157 mA           177 mA
internal                 125.5 mW         151.4 mW         189.9 mW
switching                30.6 mW          37.0 mW          44.2 mW
leakage                  0.11 mW          0.02 mW          0.06 mW
clock network            17.3 mW          21.4 mW          26.3 mW
registers                51.1 mW          61.6 mW          74.7 mW
combinational logic      26.6 mW          32.6 mW          39.7 mW
SRAMs (twelve)           61.2 mW          72.9 mW          93.4 mW
workload energy          6,463 nJ         7,801 nJ         9,692 nJ
=======================  ===============  ===============  ===============

4. Layers
=========

The block routes on Metal1 to TopMetal1 and has no wire on TopMetal2 (run 011,
routing). Its LEF obstructs Metal1 to TopMetal1 over the whole die, the
supply straps included. The chip may use TopMetal2 above the block, with
TopVia2 down to the straps, and no other layer.

5. Clocks and resets
====================

``clk_core`` runs at 155 MHz (6.45 ns) in ``func`` mode, and may run at any
rate from 25 MHz to 155 MHz, the lower end being the slowest rate verified.
At the faster grade of release 2.0 it runs at 175 MHz (5.714 ns) and from
25 MHz up (section 9).
``clk_reg`` runs at up to 50 MHz (20 ns). The two clocks are asynchronous to
each other, and the register port crosses by toggles through two-flop
synchronizers whatever the ratio of the clocks. In ``shift`` mode both clock
pins take the tester's one shift clock at 25 MHz (40 ns) and are timed as
synchronous. The mean insertion delay of ``clk_core`` to its flops is
1.765 ns at the slow corner, 1.126 ns at the typical and 0.761 ns at the fast
corner (run 011, own timing). The clock latencies and the port budgets that
the chip must meet are given in doc/timing.rst, sections 3 and 4.

Both resets are asserted asynchronously and released through a two-flop
reset synchronizer in their own domain. Each also clears the other domain's
end of the register port handshake through a two-flop synchronizer on that
domain's clock, for its assertion as well as its release, so neither pin
changes a flop of the other domain between that domain's clock edges. The
flops of a domain leave reset at the second rising edge of its clock after
the release. While ``rst_core_n`` is low, ``s_axis_tready`` and
``m_axis_tvalid`` are low, and ``reg_ack`` is low from the third rising edge
of ``clk_reg`` after the assertion (before it, only an access performed
before the assertion can be acknowledged). While ``rst_reg_n`` is low,
``reg_ack`` is low and no request is taken. A reset must be held low for at least 250 ns, and for at
least nine ``clk_reg`` cycles plus nine ``clk_core`` cycles, so that no
toggle or request of the handshake survives it (specification, section 3.2).
The minimum for some pairs of rates is given below.

=============  ============  =============
``clk_core``   ``clk_reg``   Minimum reset
=============  ============  =============
155 MHz        50 MHz        250 ns
25 MHz         50 MHz        540 ns
155 MHz        25 MHz        419 ns
25 MHz         25 MHz        720 ns
175 MHz        50 MHz        250 ns
175 MHz        25 MHz        412 ns
=============  ============  =============

6. Test
=======

6.1 Scan
--------

Every flop is a scan flop, and the 16 chains are stitched by location. Chain
k runs from ``scan_in[k]`` to ``scan_out[k]`` and holds flops of one clock
domain only. The lengths below are from the scan stage of the flow of commit
9c9c7bc (the scan stage's log), 10,443 flops in all.

==========  ===========  ===========
Chains      Clock        Flops each
==========  ===========  ===========
0 to 13     clk_core     691
14          clk_core     686
15          clk_reg      83
==========  ===========  ===========

In ``func`` mode ``scan_en`` and ``scan_mode`` must be held low. For shift
both are high and ``rst_core_n`` and ``rst_reg_n`` must stay high, because in
test mode the reset pins drive the flops directly. ``scan_en`` is the shift
enable of every flop and the test enable of every clock gate, and has its own
buffer tree. ``scan_mode`` is static. Both shift clocks must come from one
source, as the ``clk_reg`` chain is timed against ``clk_core`` in
``azdec_shift.sdc``.

6.2 SRAM test pins
------------------

The twelve RM_IHPSG13_2P_256x32_c2_bm_bist SRAMs are used with port A for
reads and port B for writes, both on ``clk_core``. All their BIST inputs
(A_BIST_* and B_BIST_*) are tied low inside the block, A_DLY and B_DLY are
tied high, and the write mask is all ones. No block pin reaches the SRAMs'
BIST ports, and the SRAMs are not part of the scan chains.

7. Views
========

The views are written by ``make views`` from the routed database into
build/flow/views/. The parasitics are extracted with the sign-off's extractor,
and the view SPEFs equal those of run 011 line for line but for the date.
The files are listed below, where MODE is func or shift and CORNER is
slow_1p08V_125C, typ_1p20V_25C or fast_1p32V_m40C.

==================================  ==============================================
File                                Contents
==================================  ==============================================
azdec.lef                           abstract: size, pins, supply straps,
                                    obstructions
azdec_MODE_CORNER.lib               timing model of one mode (library
                                    azdec_MODE_CORNER, cell azdec), written from
                                    that mode's SDC without its driving cells
azdec.v                             routed netlist
azdec_CORNER.spef                   parasitics
azdec_func.sdc, azdec_shift.sdc     stand-alone SDC of each mode, with the port
                                    budgets as numbers (doc/timing.rst,
                                    section 4)
azdec_spares.txt                    spare cells: instance, master, place,
                                    orientation and cluster (section 10)
==================================  ==============================================

Each model is written in a session of its own mode and corner, so the chip
loads the ``func`` model in its functional scenes and the ``shift`` model in
its scan shift scenes, together with the SDC of the same mode. Both models
hold the same cell and pins. They differ in the checks that the two SDCs
ask for, as listed below. An output arc is the delay from the clock pin to
the output, and every arc has a rise and a fall table.

=================================  ==========  ===================  ===================
Pins                               Clock       ``func`` model       ``shift`` model
=================================  ==========  ===================  ===================
``s_axis_*`` inputs,               clk_core    setup, hold          setup
``m_axis_tready``
``reg_req``, ``reg_we``,           clk_reg     setup, hold          setup
``reg_addr``, ``reg_wdata``
``scan_in[0:14]``                  clk_core    setup                setup, hold
``scan_in[15]``                    clk_reg     setup                setup, hold
``rst_core_n``, ``rst_reg_n``      both        setup                none
``scan_en``, ``scan_mode``         none        none                 none
stream outputs, ``reg_ack``,       own clock   output arcs          output arcs
``reg_rdata``, ``scan_out``
=================================  ==========  ===================  ===================

``make views VIEW_SOURCE_DIR=FOLDER`` builds the same views from another
routed folder holding 6_final.odb, 6_final.def and 6_final.v, and writes them
and their logs under that folder. No flow stage is run for it, and the view
checks take the same variable.

The view checks were run on these views for these notes. Their results are
given below.

=============================  =================================================
Check                          Result
=============================  =================================================
``check-views-lef``            passed, with size, 251 pins, layers and boxes
                               as in the final DEF
``check-views-liberty``        passed, with every arc of both modes at 3
                               corners within 10 ps of flat timing
``check-views-netlist``        passed, azdec.v proved equal to the final
                               netlist
``check-views-sdc``            passed, with worst slacks of both modes on the
                               netlist view within 5 ps of the working SDCs
``check-views-parasitics``     passed, with totals within 0.1% and worst slacks
                               within 1 ps of run 011's parasitics
``check-views-spares``         spare list against the final DEF: every spare
                               with its master, place and orientation
=============================  =================================================

All but the parasitics check run as ``make check-views``. The last needs the parasitics of a
sign-off run on the same layout, given as ``SIGNOFF_PARASITICS``
(run 011's here). The timing of each mode and corner is
summarized in doc/timing.rst.

8. Version 2 (ECO 1)
====================

Version 2 of the block is made from the routed layout of release 1.0 by
ECO 1, which adds the saturation count (interface document, section 3.7).
The chip sees the changes below and no other. The figures are from the
whole sign-off of the ECO's layout (run 017); the release run of a clean
checkout (run 018) gave the same figures.

==========================  ==============================================  =================
Item                        Version 2                                       Source
==========================  ==============================================  =================
outline, pins, pin order,   unchanged from release 1.0                      run 017, frozen
supplies, orientation
register map                ID 0x415A4402, SAT_COUNT at 0x03, STATUS bit    interface 3.1,
                            13 SATURATED                                    3.2, 3.7
scan chains                 chain 4 holds 708 flops (17 more), chain 7      make eco-checks
                            holds 696 (5 more), the others as released
power, typical corner       187.1 mW                                        run 017, power
static drop                 0.114%                                          run 017, ir
clk_core latency, slow      1.766 ns mean, port skew 0.082 ns               run 017, clocks
views                       built from the ECO's layout by ``make views     runs/018_release
                            VIEW_SOURCE_DIR=build/eco`` into
                            build/eco/views/, under the same names
==========================  ==============================================  =================

A chip that reads the version in ID can tell the two apart. Software written
for version 1 sees 0 at 0x03 and in STATUS bit 13 of version 1, and the
same map otherwise.

9. Grades (release 2.0)
=======================

Release 2.0 is one layout signed off at two grades: 155 MHz under the
requirements' limits and 175 MHz (``clk_core`` at 5.714 ns, 3% setup
uncertainty, crossings bounded by one core period). ``clk_reg``, scan
shift, port budgets as shares of the period, pins, supplies and the register
map (version 2, ID 0x415A4402) are the same at both grades, and the outline
and pin map are release 1.0's, so a chip can take either grade without a
change to its floorplan. The views hold a ``func`` model and hand-off SDC
for each grade (``func`` at 155 MHz, ``func_175mhz``) and one ``shift`` set
(section 7).

No pipeline stage was added, so the latency of the stream in cycles and
every handshake are release 1.1's. The clock insertion delay grew: the mean
``clk_core`` latency to the flops is 2.314 ns at the slow corner and
1.007 ns at the fast corner (release 1.0: 1.765 and 0.761 ns), which the
chip's clock must balance (doc/timing.rst, section 8.2).

The power of the routed netlist on the sign-off's workload at each grade and
corner is given below (``make power-corners``, run 022's layout). The
activity comes from a simulation without cell delays, so glitch power is
left out.

==========================  ========  ========  ========  ========  ========  ========
Figure                      155 MHz   155 MHz   155 MHz   175 MHz   175 MHz   175 MHz
                            slow      typical   fast      slow      typical   fast
==========================  ========  ========  ========  ========  ========  ========
total                       159.4 mW  192.1 mW  238.1 mW  176.8 mW  213.0 mW  264.0 mW
internal                    125.8 mW  151.8 mW  190.3 mW  139.5 mW  168.3 mW  211.1 mW
switching                   33.6 mW   40.3 mW   47.7 mW   37.2 mW   44.7 mW   52.9 mW
leakage                     0.11 mW   0.02 mW   0.06 mW   0.11 mW   0.02 mW   0.06 mW
clock network               19.3 mW   24.0 mW   29.6 mW   21.6 mW   26.8 mW   33.0 mW
registers                   52.9 mW   63.5 mW   76.7 mW   59.0 mW   70.7 mW   85.4 mW
combinational logic         26.5 mW   32.4 mW   39.4 mW   29.3 mW   35.8 mW   43.4 mW
SRAMs (twelve)              60.6 mW   72.2 mW   92.5 mW   66.9 mW   79.7 mW   102.1 mW
workload                    41.84 us  41.84 us  41.84 us  37.92 us  37.92 us  37.92 us
workload energy             6,670 nJ  8,037 nJ  9,962 nJ  6,703 nJ  8,078 nJ  10,010 nJ
==========================  ========  ========  ========  ========  ========  ========

The runs are "run 022, power at CORNER" (``make power-corners``, whose table
is runs/022_signoff/power_corners.tsv). The same workload takes the same
energy at both grades within 1%; power rises with the clock.

The sign-off's static drop with feeds at the TopMetal2 crossings every
200 um is 0.125% at 155 MHz and 0.141% at 175 MHz (typical corner, run 022),
against the 3% limit.

10. Spare cells and metal-only changes (release 2.1)
====================================================

Release 2.1 holds 61 clusters of spare cells, 2,440 cells in all, for later
changes of function in metal only (specification, section 10). Each cluster
has 2 scan flops (``sg13g2_sdfrbpq_1``), 27 gates (nand2, nor2, nand3,
nor3, a21oi, o21ai, xor2, xnor2, mux2, inv_2, buf_4), 2 antenna diodes and
9 tie cells. The list of every spare with its master, place and cluster is
build/flow/views/azdec_spares.txt. Spares are named
``spare_NN_MASTER_K`` (cluster NN, master without its ``sg13g2_`` prefix),
and their tie nets ``spare_NN_low_K`` and ``spare_NN_high``.

A metal-only change may change Metal1, Metal2, Metal3, Metal4, Metal5 and
TopMetal1 and the vias between them (Via1 to TopVia1). Everything below
Metal1 stays as released: every cell with its master, place and
orientation, the fill, the contacts, the wells and the diffusion. TopMetal2
belongs to the chip. The sign-off's ``frozen`` table of the change judges
the placement against release 2.1.

The ECO stage takes a spare in four steps:

1. ``nearest_spare BLOCK MASTER X Y`` (flow/spare_find.tcl) returns the
   free spare of that master nearest (Manhattan) to X Y in um, or NULL. A
   spare is free while it is wired as it was made: a gate with every input
   on a tie net of its cluster and no load, a flop with D on its tie net, a
   diode with its pin open.
2. ``take_spare INST`` lifts ``dont_touch`` from the spare and its tie
   nets, since the database refuses to move a pin of a ``dont_touch`` net.
3. The change moves the spare's inputs from the tie nets to its own nets
   and connects the output. A spare flop is already on a leaf of the
   ungated ``clk_core`` tree and in a scan chain; its D takes the new next
   state, its Q keeps its chain load and gains the new loads, and its
   RESET_B moves from the tie to a leaf of the core reset tree with room if
   the register needs a reset.
4. The wires of every touched net are removed, and the incremental global
   route and the detailed route connect them again. No placement step
   runs.

Release 2.1's clocks, power and drop differ slightly from release 2.0's,
as listed below (run 030, typical corner for power and drop). The power
of the other corners was not run again for release 2.1; section 9 gives
release 2.0's.

=====================================  ==================  ==================
Figure                                 Release 2.0         Release 2.1
=====================================  ==================  ==================
``clk_core`` mean latency, slow, fast  2.314, 1.007 ns     2.155, 0.873 ns
power, 155 MHz, 175 MHz                192.1, 213.0 mW     193.7, 214.8 mW
static drop, 155 MHz, 175 MHz          0.125%, 0.141%      0.169%, 0.191%
=====================================  ==================  ==================

``make spare-find-test`` runs the search on the routed layout: a free spare
of every master is found near the middle of the core, and once it is taken
the next search returns another one. The limits of the spare set (no delay
cell, clock gate or set flop, two ``clk_reg`` flops, the ID version) are
listed in the specification, section 10.5.

11. Release 2.2 (ECO 2)
=======================

Release 2.2 is release 2.1 with one change of function made in metal only
(specification, section 11). Software sees ID 0x415A4403 (version 3) and
the register SHORT_COUNT at 0x07 (interface, section 3.8): bits 7:0 count
the lines that ended early and hold at 0xFF, a write of any value clears
them, and bits 31:8 read 0. On version 2 the address reads 0, so software
can tell the two versions apart by the ID. Every other register, the
stream, its latency and the handshakes are release 2.1's.

The change keeps release 2.1's base layers: every cell with its master,
place and orientation, the fill and decap, the contacts, wells and
diffusion, the clock tree, the scan chains and their order, the outline
and the pin map. Its mask set is the layers that differ from release 2.1's
GDS (``make eco-gds-compare``, run 036):

=========================  ==================================================
Layers                     Release 2.2 against release 2.1
=========================  ==================================================
Metal1 to Metal5           changed (new wires of 168 nets)
Via1 to Via4               changed
TopVia1, TopMetal1         unchanged
below Metal1               unchanged (the base layers)
=========================  ==================================================

A chip that holds release 2.1's base layers takes release 2.2 with new
masks for Metal1 to Metal5 and Via1 to Via4. The abstract, the pins and
the supplies are release 2.1's, so the chip's floorplan and grid do not
change. The spare list of the views (``azdec_spares.txt``) marks the 94
spares that the change took, with the net that each now drives; the other
2,346 cells, ties and diodes among them, stay as made for a later change.

The sign-off of release 2.2 (run 036) gives the same worst slacks, clock
latencies and drop as release 2.1 at both grades (doc/timing.rst, section
10): 0.169% at 155 MHz and 0.191% at 175 MHz against the 3% limit. The
power of the ECO's routed netlist on the sign-off's workload (the patched
bench's) at each grade and corner is given below (``make
eco-power-corners``, run 039). The activity comes from a simulation
without cell delays, so glitch power is left out.

==========================  ========  ========  =========  ========  ========  =========
Figure                      155 MHz   155 MHz   155 MHz    175 MHz   175 MHz   175 MHz
                            slow      typical   fast       slow      typical   fast
==========================  ========  ========  =========  ========  ========  =========
total                       160.0 mW  192.9 mW  239.1 mW   177.4 mW  213.9 mW  265.1 mW
internal                    125.9 mW  152.1 mW  190.7 mW   139.6 mW  168.6 mW  211.5 mW
switching                   34.0 mW   40.8 mW   48.2 mW    37.7 mW   45.2 mW   53.5 mW
leakage                     0.11 mW   0.04 mW   0.13 mW    0.11 mW   0.04 mW   0.13 mW
clock network               20.5 mW   25.3 mW   31.0 mW    22.9 mW   28.3 mW   34.6 mW
registers                   53.4 mW   64.2 mW   77.6 mW    59.5 mW   71.5 mW   86.4 mW
combinational logic         25.9 mW   31.7 mW   38.6 mW    28.6 mW   35.0 mW   42.5 mW
SRAMs (twelve)              60.3 mW   71.8 mW   92.0 mW    66.5 mW   79.2 mW   101.5 mW
workload                    42.06 us  42.06 us  42.06 us   38.14 us  38.14 us  38.14 us
workload energy             6,731 nJ  8,114 nJ  10,060 nJ  6,766 nJ  8,158 nJ  10,110 nJ
==========================  ========  ========  =========  ========  ========  =========

The table is runs/039_views_power/power_corners.tsv. The workload is the
patched bench's, not release 2.1's, so the two releases compare only
roughly: at the typical corner release 2.2 reads 0.4% under release 2.1
(193.7 and 214.8 mW, run 030).

The macro carries no metal fill; its rows hold filler and decap cells
only. The kit's density rules on release 2.2's GDS as it stands (run 047)
break minimums only, so the chip's fill over the macro must add metal to
reach them; no maximum is broken, and the macro needs no fill on Activ or
GatPoly. The global densities over the outline are given below; in 800 x
800 um windows, Metal2, Metal4 and Metal5 stay under the 25% minimum in 21
windows each and Metal3 in 12.

==========  ========  ===============  ===============
Layer       Density   Kit's minimum    Kit's maximum
==========  ========  ===============  ===============
Activ       35.60%    35%              55%
GatPoly     17.34%    15%              --
Metal1      33.91%    35%              60%
Metal2      19.27%    35%              60%
Metal3      23.82%    35%              60%
Metal4      18.87%    35%              60%
Metal5      11.59%    35%              60%
TopMetal1   13.42%    25%              70%
TopMetal2   0.00%     25%              70%
==========  ========  ===============  ===============

Fill on Metal1 to Metal5 over the macro changes its wires' coupling. Its
sign-off timing assumed none, and its worst setup at 175 MHz is +0.143 ns,
so the chip's fill should keep a spacing from signal wires and be taken
into the chip's extraction.

12. Release 2.3 (ECO 3)
=======================

Release 2.3 is release 2.2 with the register port's reset structure of the
specification, section 3.2, made in metal only (specification, section 12).
The registers, the ID (0x415A4403), the stream and the handshakes in normal
operation are release 2.2's; only the outcomes of a reset of one domain
alone differ, as listed below. Releases 2.1 and 2.2 read the same ID, so
software cannot tell them from release 2.3.

==========================================  ==================================  ==================================
Case                                        Releases 2.1 and 2.2                Release 2.3
==========================================  ==================================  ==================================
``rst_core_n`` alone, ``reg_ack`` high      ``reg_ack`` and ``reg_rdata``       change only just after rising
                                            fall at the assertion, between      edges of ``clk_reg``; ``reg_ack``
                                            ``clk_reg`` edges                   is low from the third
``rst_reg_n`` alone, access being           the access strobe can be cut        the access is performed whole or
performed                                   between ``clk_core`` edges, and a   not at all; the register map
                                            register can be left part written   carries on unchanged
==========================================  ==================================  ==================================

The change keeps release 2.2's base layers and takes 7 spares (clusters 20
and 01). Its mask set is Metal1 to Metal5 and Via1 to Via4 against release
2.2's GDS (``make eco3-checks-155mhz``); TopVia1, TopMetal1 and the base
layers are unchanged. A chip that holds release 2.2's base layers takes
release 2.3 with new masks for those layers. The abstract, pins, supplies,
latencies and port budgets are release 2.2's. The minimum reset length of
the specification, section 3.2, is unchanged.

The sign-off of release 2.3 (run 049, found again by the release run 051)
gives release 2.2's worst slacks, power and drop at both grades within
1 ps and 0.1 mW (doc/timing.rst, section 11).

13. Open items
==============

- Output port slacks depend on the timer. With the hand-off SDC the router
  gives output slacks up to 0.17 ns lower than the sign-off's open timer,
  because the two derate the reference pin's clock the other way round
  (doc/timing.rst, section 4). The chip's timer must be checked on one output
  path against these figures.
- The hand-off SDCs name reference pins inside the block, so they apply to
  the netlist with its SPEF. With the Liberty models the chip gives its own
  port budgets of each mode.
- ``scan_en`` and ``scan_mode`` have no arcs in either model. The ``func``
  models have no hold arc on ``scan_in``, and the ``shift`` models none on
  the functional inputs and no arc of the resets, because the SDCs of the
  two modes leave those checks out.
- ``scan_en`` is a constant in both timed modes, so its buffer tree to the
  scan enables and the clock gates is not timed, and neither is capture with
  ``scan_mode`` high. The tester must leave time for ``scan_en`` to settle
  before a capture edge.
- The chain order is held only in the netlist. No scan description for test
  generation is delivered with the views.
- The SRAMs cannot be reached by a memory BIST from the block pins (section
  6.2).
- The LEF obstruction on TopMetal1 covers the supply straps too. Whether the
  chip's router lands TopVia2 on a pin under an obstruction of its own layer
  was not tried.
- The macro has no metal fill, and the kit's density rules fail on its GDS
  on minimums only (section 11, run 047). The chip's fill must bring Metal1
  to TopMetal2 up to them; fill inside the macro's outline was not tried,
  and its effect on the macro's timing was not extracted.
