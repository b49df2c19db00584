..
   ============================================================================
   011_table_and_gaps.rst  --  phasor table form and macro gaps
   ============================================================================

===============================================
Run 011: Phasor table form and macro row gaps
===============================================

1. Memory of the RTL comparison
===============================

The sign-off's RTL comparison was killed for lack of memory in run 009.
``tools/rtl_memory.sh`` measured the peak memory of each module of the RTL
read alone: elaboration, bit-blasting to gates as a bit-level proof sees
the design, and the equivalence reference. Elaboration and the reference
stay under 70 MB for every module. Bit-blasting is where the frozen RTL
grows, and one module accounts for it.

=====================  ===============  ==============  ==============  ==============
Module (bit-blasted)   Frozen RTL, MB   Frozen, gates   Case form, MB   Case form, gates
=====================  ===============  ==============  ==============  ==============
azdec_phasor_table     1,977            236,174         58              11,155
azdec_phasor_rom       3,830            473,125         81              23,087
azdec (whole design)   15,815           2,407,644       984             607,492
=====================  ===============  ==============  ==============  ==============

The frozen table held its 1,024 entries as one 17,408-bit constant read by
a variable part-select (``TABLE[address * 17 +: 17]``). That is a 17,408-bit
shifter with a multiplier in its index, and the design holds eight copies
(a cosine and a sine table in each of four phasor units). Bit-blasting the
whole design took 1,124 s and 15.8 GB, and the comparison reads the RTL
twice at once. Every module that holds no table stays under 220 MB. The
full tables, as the script wrote them, are in
``011_table_and_gaps/rtl_memory_*.tsv``.

The table is now a case statement with one entry a line, written by
``scripts/gen_phasor_table.py`` (commit 4ea6bc3). This is the only RTL change
since the freeze at commit 29631ec. The equivalence checker proved the
netlist synthesized from the new RTL equal to the frozen RTL, and the
netlist synthesized from the frozen RTL equal to the new RTL (both
EQUIVALENT, mode replace, scan held off). Synthesis gives 116,981 cells
(115,043 before) and 1.513 mm2 of cells (1.503 mm2). Line and branch
coverage stay at 100% (1,723 lines and 1,305 branches, every table entry
reached).

2. Global-route overflow at the inner macro rows
================================================

Run 009 ended global routing with 23 tracks of overflow. The congestion
report placed all of it in the two 20 um gaps of the inner macro rows, on
both strips (x 1,063 to 1,083 um and 1,786 to 1,806 um), with vertical
demand of 26 to 30 against 25 to 29 tracks. The nets there are internal nets
of the polyphase multipliers (``product_byte``), the partial-sum logic and
their clock leaves. The placer had put 75% of lane 0's filter cells and 49%
of lane 1's in the centre band and the rest in the channel, so each lane's
multipliers straddle the inner row. The macros block Metal1 to Metal4 and
the halos cover a 20 um gap entirely, so a gap is a pure routing channel of
about 40 Metal2 and 40 Metal4 tracks. The strips do not differ in kind: both
inner rows overflow at their gaps, and which one ends worse changes with
the netlist.

Three layouts of the new netlist were taken to global routing (the
route stage's first global route, before repair).

=========================================  ================  ==========  ===========
Layout                                     Overflow, first   Overflow,   Setup WNS,
                                           route (tracks)    final       ns
=========================================  ================  ==========  ===========
20 um gaps (as run 009)                    9,548             16          -0.58
filter and partial sums fenced into        75,012            failed      --
their lane's channel, 20 um gaps
40 um gaps                                 4,854             2           -0.75
=========================================  ================  ==========  ===========

Fencing each lane's polyphase filter and partial-sum registers into its
channel (exclusive regions, 0.40 mm2 each) raised the channel density to
81% and pushed the tap buses and every other net between the centre band
and the channels over the macro rows, and global routing failed. Gaps of
40.32 um double the tracks of each gap and take 20 um from each of the west
and east regions. The outline is unchanged. The remaining 2 tracks lie in
one gcell at the west corner of the south inner row (capacity 6, usage 8),
and the detailed route left no violation there. Repair on the global routes
took setup from -0.75 to +0.03 ns.

A fourth layout, after the release run, added a 20 um placement keep-out
beyond the west and east ends of both inner rows, to clear the corner that
keeps the 2 tracks. Its first route overflowed by 7,464 tracks and its
global route ended with 8 (setup -0.70 ns), so it was not kept.

3. Layout of commit 31e70b0
===========================

The whole flow took 4 min 15 s on 8 threads (peak 7.2 GB). The sign-off,
run with ``--only routing,antenna,slack,electrical,clocks,placement``,
passed all six checks.

========================================  =============  =============
Figure                                    Run 009        Run 011
========================================  =============  =============
setup slack, func, slow corner            +0.140 ns      +0.175 ns
hold slack, fast corner                   +0.016 ns      +0.074 ns
setup slack, shift, slow corner           +3.870 ns      +4.145 ns
global-route overflow                     23 tracks      2 tracks
cell area                                 1.755 mm2      1.783 mm2
wire length                               5.93 m         5.76 m
router violations, antennas               0, 0           0, 0
========================================  =============  =============

The router's own report after routing (scaled extraction) read setup
+0.178 ns and hold +0.079 ns. The router's cleanup left one marker that its
checker could not solve. The sign-off's routing check, which runs the
checker afresh, found none.
