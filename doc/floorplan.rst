..
   ============================================================================
   floorplan.rst  --  floorplan, clocking and power grid of azdec
   ============================================================================

=============================================
azdec: Floorplan, Clocking and Power Grid
=============================================

1. Outline
==========

The block is a rectangle of about 2:1, wide east-west. Its core holds two
macro strips, one per lane, and the logic between and beside them. The
outline is derived from the placed standard-cell area so that utilization,
defined here as standard-cell area over the core less the macros and their
halos, is 66%. The sign-off command reports utilization with the macros
counted, which is a different figure.

The outline was fixed at RTL freeze (RTL of commit 29631ec). The placed
standard-cell area A of that RTL on the first outline was 1.708 mm2 (59.3% of
2.880 mm2). The core that gives 66% is A / 0.66 plus the macros and their
halos (1.462 mm2, the halos clipped where the outer rows meet the core edge),
4.050 mm2. At 2:1 that is a height of 1,423 um, rounded to whole rows and
sites as below.

=====================================  ===========================  ==================================
Item                                   Value                        Derivation
=====================================  ===========================  ==================================
macro RM_IHPSG13_2P_256x32_c2_bm_bist  702.83 x 136.97 um           its LEF, 0.0963 mm2
macros with halos (twelve)             1.462 mm2                    20 um halos, clipped at the core
placed standard-cell area at freeze    1.708 mm2                    placed run on the first outline
core                                   2,849.76 x 1,421.28 um       5,937 sites x 376 rows, 4.050 mm2
die                                    2,869.92 x 1,443.96 um       core plus 10.08 / 11.34 um margins
die area                               4.144 mm2                    aspect ratio 1.99
core less macros and halos             2.588 mm2                    A / 0.66
=====================================  ===========================  ==================================

The first outline (core 2,945.28 x 1,474.20 um) was the plan's estimate and
gave 59 to 61% utilization. The die area of 4.144 mm2 is about 6% over the
requirements' estimate of 3.9 mm2, because each macro is 0.0963 mm2 against
the 0.07 mm2 assumed there. The outline is a goal of the sign-off
configuration (die area at most 4.145 mm2) from the freeze on.

2. Macro strips
===============

Each lane has its own strip: lane 0 along the north edge (SRAMs 0 to 5),
lane 1 along the south edge (SRAMs 6 to 11). A strip is two rows of three
macros, 2,189 um long and centred east-west, with 40.32 um between macros.
All 372 signal pins of a
macro lie on its bottom edge on Metal2, so the two rows of a strip face each
other across a channel of 230 um:

- north strip: outer row R0 (pins facing south), inner row MX (pins facing
  north)
- south strip: outer row MX (pins facing north), inner row R0 (pins facing
  south)

The channel holds the lane's read-modify-write logic and the placer puts
part of the lane's polyphase multipliers there, the rest in the centre band.
The data pins of a macro are spread over its whole width (A_DOUT[0] at
19 um, A_DOUT[31] at 684 um), so a 24-bit partial sum spans about 500 um of
the channel. The centre band between the strips and the west region hold the
input buffer, line control, seeds, deramp recursion, tables and multipliers.
The east region holds the reramp recursion, its tables and multipliers and
the output buffer. The outer rows sit flush with the core edge, which leaves
a centre band of 413 um and west and east regions of 330 um.

The macros block Metal1 to Metal4, so every wire between the centre band
and a channel crosses the inner row in one of its two gaps, around its
ends, or on TopMetal1 over the macros. With gaps of 20 um, which the halos
cover entirely, global routing overflowed in those gaps by 16 to 23 tracks.
Gaps of 40 um leave 2 tracks at one corner (run 011). Fencing each lane's
filter into its channel was tried and overflowed the channels instead.

3. Pins
=======

Pins were placed by script in bus-bit order for release 1.0. From release
2.0 every pin takes release 1.0's place, layer and size from a pin map
written from release 1.0's routed layout (flow/pin_map.tcl), so that a chip
can take either grade. Input stream pins are on the west edge around the
centre line and output stream pins on the east edge, both on Metal3. The register port, clocks, resets and scan pins are on the
south edge on Metal2, west of lane 1's strip.

3.1 South edge
--------------

The 113 south pins form one group, held to the span of 20 to 360 um from
the south-west corner. It runs from ``clk_core`` at x = 90.24 um to
``scan_out[15]`` at 359.04 um, at a pitch of 2.40 um (five Metal2 tracks).
The requirements put the clocks, resets, register port and scan on the
south edge, where the layout leaves room for pins only beside the ends of
lane 1's strip.

The outer row of lane 1 (SRAMs 6 to 8) sits flush with the core's south
edge from x = 340.32 to 2,529.45 um, and the macros and their 20 um halos
block Metal1 to Metal4. Behind most of the south edge there are no rows,
and a pin there could reach its logic only along the 11.34 um margin or
over the macros on Metal5 and TopMetal1. The stretches of the edge are
listed below.

====================  ===================================  ======================
South edge, x in um   Behind the edge                      Pins
====================  ===================================  ======================
10 to 320             west region, rows up to the strip    the whole group
320 to 2,549          halos and SRAMs 6 to 8               none, but the last
                                                           pins of the group
2,549 to 2,860        east region, rows                    none
====================  ===================================  ======================

The group needs 269 um, which fits beside either end of the strip. The west
end was chosen because the logic behind these pins lies there. The flops of
the register port (the ``clk_reg`` front end, its synchronizers and the
crossing) and the core reset synchronizer are placed 265 to 850 um from the
corner, and the register map that the port loads has its centre at
x = 820 um, between the port and the line control, phase generators and
filters that it sets. The east region holds the reramp and the output
buffer. The scan pins belong to the same pin group, so the whole group lies
in one span. The pins from x = 340 um on lie under the strip's west end and
jog west along the margin on Metal3.

The cost is the clock's way across the die. ``clk_core`` enters at the
south-west corner, and its tree reaches the flops of the east region about
2.8 mm away. The figures at each corner are given below (Timing Summary,
section 3).

=====================================  ===============  ===============  ===============
Figure                                 slow_1p08V_125C  typ_1p20V_25C    fast_1p32V_m40C
=====================================  ===============  ===============  ===============
``clk_core`` latency, mean of flops    1.765 ns         1.126 ns         0.761 ns
``clk_core`` skew over all flops       0.170 ns         0.131 ns         0.102 ns
port skew, ``func`` (limit 0.5 ns)     0.063 ns         0.043 ns         0.028 ns
port skew, ``shift`` (limit 1.2 ns)    0.084 ns         0.053 ns         0.039 ns
=====================================  ===============  ===============  ===============

In the routed tree at the slow corner, the trunk from the pin to the third
buffer level near the die's centre, at (1,181, 537) um, takes 0.58 ns of
late arrival. The corner therefore costs at most about 0.4 ns of the
latency, the trunk less the first buffer stage that any pin needs. No
south pin could meet the tree at its centre, because the strip covers the
middle of the edge, so another place would save less. This is an estimate
from the routed tree and not a layout run. Skew is
what the port budgets pay, because they count from the mean clock arrival,
and the port skew uses 13% of the ``func`` limit and 7% of the ``shift``
limit. The chip balances its own clock against the whole insertion delay
at the pin, which is 1.0 ns larger at the slow corner than at the fast
corner.

Release 1.0 keeps these pins as they are. Moving them would change its
routed database, which stays as signed off.

4. Clocking
===========

``clk_core`` enters on the south edge. Its tree has leaves of at most 8 loads,
because the library's fanout limit of 8 also binds clock nets. In release 1.0
the SRAM clock pins hung one tree level above their leaf and arrived no
later than their read-data registers, because the macro's clock-to-output at
the slow corner (5.58 ns with the 5% derate) left about 0.33 ns for the wire
and setup at 6.45 ns. From release 2.0 each SRAM has a clock buffer of its
own beside its clock pins, fed from the lowest net of its branch that gives
a lead of at least 0.75 ns over the mean of its record registers at the
slow corner (specification, section 9.3). ``clk_reg`` has its own small tree for the register
port front end. Clock gates (``azdec_clock_gate`` on sg13g2_slgcp_1) gate each
stage group by ``advance`` and the stage's valid bit, with ``scan_en`` as the
test enable.

5. Scan
=======

Every flop is swapped to its scan twin after the floorplan, and chains are
stitched by location after global placement, spare flops included
(section 8). Each chain holds one clock
domain: 15 chains of ``clk_core`` and one of ``clk_reg``, at most 1,500 flops
each. No chain ends on the first stage of a synchronizer. ``scan_en`` has its
own buffer tree.

6. Power grid
=============

The grid uses Metal1 rails (0.44 um) under every row and TopMetal1 straps
(4.0 um wide at a 100 um pitch) that are the block's supply pins VDD and VSS.
TopMetal2 belongs to the chip grid. Each SRAM gets Metal5 straps (2.0 um at a
22 um pitch) across its Metal4 VDD!, VDDARRAY! and VSS! pins, which meet the
TopMetal1 straps above.

The straps are derived from a workload power of 250 mW at 1.2 V (0.21 A, or
about 4.8e-8 A/um2 over the core, doubled for hot spots) and the 3% static
drop limit of 36 mV on each rail. The integration notes assume that the chip's
TopMetal2 grid feeds the TopMetal1 straps at least every 200 um along their
length.

==========================  ===============  ====================================
Element                     Drop or current  Limit
==========================  ===============  ====================================
Metal1 rail, 100 um span    0.14 mV          36 mV budget, 0.44 mA per rail end
TopMetal1 strap, fed every  0.25 mV          36 mV budget
200 um
TopMetal1 strap, fed at     6.8 to 13.6 mV   36 mV budget
die edges only
TopMetal1 strap current     about 7 mA       60 mA
==========================  ===============  ====================================

The sign-off command measures the static drop on the extracted grid at the
workload's power. That figure replaces this estimate.

7. Release 2.0 in the fixed outline
===================================

Release 2.0 keeps release 1.0's outline, macro places and pin map, and adds
no flop (specification, section 9.2). The figures that decided that the
outline could be reused are listed below; the channels are the strips'
channels between their two macro rows, and density is cell area over the
region less macros and halos (flow/channel_density.py, on the placed
layout). Release 1.0's figures come from its placed layout as commit
0909fce builds it.

=====================================  ==============  ======================
Figure                                 Release 1.0     Release 2.0
=====================================  ==============  ======================
flops                                  10,443          10,465 (ECO 1's 22)
placed utilization                     67.9%           67.7%
south channel density                  70.3%           66.9%
north channel density                  70.2%           69.6%
centre band density                    69.1%           66.4%
global route over adjusted capacity    2 tracks        24 tracks (final
                                                       congestion report),
                                                       none short of free
                                                       tracks
=====================================  ==============  ======================

The tightest global-route area is at the east end of the south inner row
and in its gaps, where lane 1's filter crosses the row (runs/021, section
3). The detailed route is clean there, and the slew ECO buffers the few
drivers whose nets go around the row.

8. Spare cells (release 2.1)
============================

Release 2.1 places 61 clusters of spare cells in the same outline
(specification, section 10): two columns of 5 in each end region, a row of
9 along each channel, two rows of 8 in the centre band, and 4 and 3 more
around the mean places of ``u_regs`` and ``u_out``. The clusters keep out
of the halos, and the 40 um gaps between the macros of a row lie wholly
under halos. The scan stage places them after its rough placement, and they
stand fixed through the timing-driven placement. The placed layouts of
release 2.0 (run 027) and release 2.1 (run 029) compare as follows:

=====================================  ==============  ======================
Figure                                 Release 2.0     Release 2.1
=====================================  ==============  ======================
cells (DEF, fill left out)             132,428         134,714
placed utilization                     67.7%           68.5%
routed utilization (fill left out)     69.5%           70.3%
south channel density                  66.9%           67.1%
north channel density                  69.6%           68.8%
centre band density                    66.4%           68.9%
west and east region density           66.5%, 64.1%    66.3%, 64.6%
global route over adjusted capacity    24 tracks,      20 tracks, tightest
                                       tightest 138%   139% at (2,002,
                                       at (2,088,      374) um
                                       374) um
=====================================  ==============  ======================

The tightest area is still the bottom edge of the south inner row, and the
detailed route is clean.

The gaps are filled after routing with ``sg13g2_decap_8`` and
``sg13g2_decap_4`` wherever four sites or more are free and with
``sg13g2_fill_2`` and ``sg13g2_fill_1`` in the rest. Release 2.0 used plain
fill only, on the ground that the kit's decap cells break the Metal1
spacing rule M1.b. The sign-off's DRC of release 2.0's routed layout filled
with decap found no marker (run 028), so the decap fill is part of the
base layers that later metal-only changes keep. It adds about 21 uW of
leakage at the typical corner.
