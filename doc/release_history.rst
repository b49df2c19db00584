..
   ============================================================================
   release_history.rst  --  records of the azdec releases
   ============================================================================

======================
azdec: Release History
======================

A release of ``azdec`` is one routed layout built from one commit. It counts
as signed off when ``make signoff-release``, run on a clean checkout of that
commit beside the locked limits, gives SIGNOFF PASS on every configuration
of the release. The releases so far are listed below.

=======  =======  =======  ==============  ===============  ===============  ======================================
Release  Version  Commit   Layout          Grades           Runs             Release run
=======  =======  =======  ==============  ===============  ===============  ======================================
1.0      1        5f5120f  9c9c7bc         155 MHz          011 to 013       run 013, SIGNOFF PASS
1.1      2        0909fce  1.0 with ECO 1  155 MHz          015 to 019       run 018, SIGNOFF PASS on ``azdec`` and
                                                                             ``azdec_eco1``
2.0      2        d60ea52  55f21fd         155 and 175 MHz  020 to 024, 026  run 024, SIGNOFF PASS on ``azdec`` and
                                                                             ``azdec_175mhz``
2.1      2        9be84c0  0ae8994         155 and 175 MHz  027 to 033       run 031, SIGNOFF PASS on ``azdec`` and
                                                                             ``azdec_175mhz``
2.2      3        552bb40  2.1 with ECO 2  155 and 175 MHz  034 to 046       run 045, SIGNOFF PASS on ``azdec``,
                                                                             ``azdec_175mhz``, ``azdec_eco2`` and
                                                                             ``azdec_eco2_175mhz``
2.3      3        84e7271  2.2 with ECO 3  155 and 175 MHz  048 to 052       run 051, SIGNOFF PASS on
                                                                             ``azdec_eco3`` and
                                                                             ``azdec_eco3_175mhz``
=======  =======  =======  ==============  ===============  ===============  ======================================

1. Release 1.0
==============

1.1 Commit and runs
-------------------

Release 1.0 is commit 5f5120f (version 1, 155 MHz). Its layout is the
routed layout of commit 9c9c7bc, and run 013 built it from a clean checkout
of 5f5120f with a DEF equal to run 012's byte for byte. A clean checkout of
commit 0909fce still builds the same layout (DEF md5
9f7d9b37d6a8ce70a3d6edf795a0e808, runs 018 and 019). The runs behind the
release are listed below.

===  =======  ============================================  ========================================
Run  Commit   Command                                       Outcome
===  =======  ============================================  ========================================
011  31e70b0  layout flow, then the sign-off's routing,     all six checks pass, global route ends
              antenna, slack, electrical, clocks and        with 2 tracks over at one gcell
              placement checks
012  9c9c7bc  ``signoff run signoff/azdec.toml -j 10        SIGNOFF PASS, 29 checks, the RTL
              --record`` in the project's folder            comparison inside it in 988 s
013  5f5120f  ``make signoff-release`` on a clean checkout  SIGNOFF PASS, 30 checks with the record,
                                                            own checks, views and view checks pass
===  =======  ============================================  ========================================

1.2 Targets and results
-----------------------

The figures below are from run 013, which equal run 012's to the last digit
on the same layout, unless the row says otherwise. "Run 012" in a row stands
for both runs. Where version 2 differs (scan chains of up to 708 flops,
power and drop), section 2.3 gives its figure.

================================================  ==========================================  ==================================
Target (requirements)                             Result                                      Source
================================================  ==========================================  ==================================
Core clock 155 MHz, slow corner (1.08 V, 125 C)   setup slack +0.175 ns at 6.45 ns in         run 012, slack
                                                  ``func``, +4.145 ns in ``shift``
Hold, 50 ps uncertainty                           +0.074 ns worst (fast corner)               run 012, slack
``clk_reg`` 50 MHz, scan shift 25 MHz             timed in the SDCs of both modes, no         run 012, sdc, slack
                                                  failing endpoint
Uncertainty 3% setup, 50 ps hold, 5% OCV          held by the SDCs                            run 012, sdc
Input stream 40%, output 50%, register port 45%   budgets from the mean clock arrival, port   run 012, sdc, clocks; Timing
                                                  skew 0.084 ns                               Summary, section 4
Modes func and shift, full scan, clock gating     16 chains (longest 691), 10,443 scan        run 012, ``make checks``
                                                  flops, clock gates per stage
Outline about 2:1, 66% utilization at RTL freeze  1.99:1, 67.9% placed and 69.6% routed       run 012, own checks (targets,
                                                  (cells over core less macros and halos)     timing)
Cells about 1.9 mm2 as placed                     1.783 mm2 routed, 131,944 placed cells      run 012, placement
About 105,000 cells                               116,981 synthesized (112,699 without        run 012, size
                                                  buffers and ties)
Macros about 0.07 mm2 each, 3.9 mm2 in total      0.0963 mm2 each (the kit's macro), die      run 012, placement; Floorplan,
                                                  4.144 mm2                                   Clocking and Power Grid, section 1
Pin edges                                         held (input west, output east, register     run 012, ``make checks`` (targets)
                                                  port, clocks and scan south)
Layers Metal1 to TopMetal1                        no TopMetal2 wire                           run 012, routing
Static IR drop 3% per rail                        0.116% with feeds only at TopMetal2         run 012, ir; ``make ir-estimate``
                                                  crossings every 200 um, own estimate
                                                  0.139% (VDD) and 0.122% (VSS)
Throughput 309 Msample/s                          310.08 and 310.08 Msample/s on 512-bin and  run 012, bench
                                                  64-bin strips
Bit-exact against the model                       all 12 bench runs, RTL and both netlists    run 012, bench, gatesim
Resets in every cycle of a transfer               each reset and both at the minimum length   ``make reset-bench-rates``
                                                  in every ``clk_reg`` and ``clk_core``
                                                  cycle of an access, 5,904, 4,248, 9,342
                                                  and 4,032 cases pass at 155/50, 25/50,
                                                  155/25 and 25/25 MHz
Coverage and mutants                              100% lines and branches, mutants 30 of 30   run 012, coverage, mutants; ``make
                                                  and 20 of 20, run 009's survivors caught    slow-core-check``, ``make
                                                  or proved (run 010)                         mutant-proofs``
DRC and LVS (no waiver)                           0 markers, LVS clean                        run 012, drc, lvs
Equivalence                                       routed netlist proved equal to the          run 012, equiv, rtl
                                                  synthesized netlist and to the RTL
RTL against the final netlist                     passed inside the whole run (988 s), 2,219  run 012, rtl
                                                  of 35,126 points on random cycles
Power on the workload                             188.5 mW typical, 156.2 mW slow, 234.2 mW   run 012, power; run 011, power per
                                                  fast                                        corner (Integration Notes, section
                                                                                              3.3)
Global routing without overflow                   2 tracks at one gcell (23 in run 009),      run 011
                                                  detailed route clean
================================================  ==========================================  ==================================

1.3 Not checked
---------------

The sign-off's own notes in run 013 leave the following open:

- The kit's extra DRC rules and density were not run, as at any release of
  over 10,000 cells. The SRAMs are black boxes in DRC and LVS.
- 2,219 of 35,126 compare points of the RTL comparison rest on 20,000
  random cycles.
- 17 of the mutants drawn were set aside by rule without proof and redrawn.
- The IR figure takes the feed points as ideal supplies.
- The resets are timed by maximum delays alone, with no port budget.

2. Release 1.1 (ECO 1)
======================

2.1 Commit and runs
-------------------

Release 1.1 is commit 0909fce (version 2, 155 MHz). The same commit builds
release 1.0's layout and then ECO 1 on its routed database, and run 018
built both from a clean checkout (DEF md5 9f7d9b37d6a8ce70a3d6edf795a0e808,
equal to run 013's, and 3f6cc6d335cb4e02d430361948b9b088 for ECO 1). This
section describes ECO 1 as commit 0909fce holds it. From commit 50ad684 on,
the patches are part of the RTL and the ECO stage stays for the next ECO.
The runs behind the release are listed below.

===  ==============  ==========================================  ==========================================
Run  Commit          Command                                     Outcome
===  ==============  ==========================================  ==========================================
015  before e48ceda  ``make eco`` on release 1.0's routed        314 cells added, 0 moved (attempts a to f)
                     database
016  before e48ceda  ``signoff run signoff/azdec_eco1.toml`` in  23 checks pass (run c), the function group
                     parts, before the ECO's bench was ready     passes on the patched copy (run f)
017  before e48ceda  whole sign-off of ``azdec_eco1`` with       SIGNOFF PASS, 30 checks with frozen and
                     ``--record`` in the project's folder        goals, own checks pass
018  0909fce         ``make signoff-release SIGNOFF_JOBS=8`` on  SIGNOFF PASS on ``azdec`` (30 checks) and
                     a clean checkout, then the views            ``azdec_eco1`` (31), 2,264 s
019  0909fce         ``.ci/run`` on a clean clone, empty HOME    ``ci: 17 passed, 0 failed`` in 2,031 s,
                                                                 the DEFs of run 018
===  ==============  ==========================================  ==========================================

2.2 ECO 1
---------

ECO 1 adds an output saturation count: STATUS bit 13 SATURATED and the
register SAT_COUNT at 0x03, with ID version 2 (Ports, Registers and
Outcomes, section 3.7). It is a functional ECO on release 1.0's routed
database. The RTL, model, case and bench changes are patches in eco/, which
``make eco-src`` applies to a copy in build/eco/src, and ``make eco`` runs
the ECO stage (flow/eco_patch.py, then flow/eco.tcl) on
build/flow/6_final.odb. The released read-data mux stays a kept net in the
patched RTL, so only the new bits are chosen behind it.

New cells go only onto fill sites and every start cell stays in place. New
flops join ``clk_core`` leaves with room and ``clk_core`` scan chains, and
repair touches new cells only, on the ECO's extracted wires (run 015). The
ECO's sign-off configuration is signoff/azdec_eco1.toml. It has the same
locked limits, a ``[frozen]`` table against release 1.0's routed layout
(ports, pins, pin order, outline, placement) and the ECO's goals.

2.3 Figures
-----------

The ECO's figures against release 1.0 are listed below.

=============================================  ===============  ========================================  ====================================
Figure                                         Release 1.0      ECO 1                                     Source
=============================================  ===============  ========================================  ====================================
Cells added (goal at most 400)                                  314 (22 flops, 279 gates, 13 buffers and  runs 017 and 018, frozen; run 015
                                                                repairs)
Cells removed, resized, moved (goal 0 each)                     0, 0, 0                                   runs 017 and 018, frozen
Fill cells removed, added (not counted above)                   404, 349                                  run 015; ECO log
                                                                                                          (build/eco/reports/eco_counts.rpt)
Nets rerouted (goal at most 900)                                876 (314 new, 152 with new pins, the      runs 017 and 018, frozen; run 016
                                                                rest moved aside by the router)
Least setup-type slack (goal at least 0)       +0.175 ns (core  +0.139 ns (``func`` setup into            run 013; runs 017 and 018
                                               reset recovery)  ``u_out.head_saturated``)
Setup slack ``func``, slow corner              +0.213 ns        +0.139 ns                                 run 018, slack
Hold slack ``func``, fast corner               +0.074 ns        +0.075 ns                                 run 013; runs 017 and 018
Setup slack ``shift``, slow corner             +4.145 ns        +3.930 ns                                 run 013; runs 017 and 018
Hold slack ``shift``, fast corner              +0.074 ns        +0.075 ns                                 run 013; runs 017 and 018
Power, typical corner                          188.5 mW         187.1 mW                                  run 013; runs 017 and 018
Static drop                                    0.116%           0.114%                                    run 013; runs 017 and 018
Longest scan chain                             691 flops        708 flops                                 run 018, own checks
Bench, gate simulation, coverage, mutants      pass             pass, 100% lines and branches, mutants    runs 016, 017 and 018
                                                                above both bars, two survivors (section
                                                                2.4)
New cases on release 1.0's RTL                                  each of the 6 bench runs with new cases   ``make eco-bench-unchanged``
                                                                and the saturation bench fail on a new    (Testbench Runs and Results, section
                                                                item                                      4); run 019
Saturation count held at 0xFFFF                                 pass on the RTL (18 s) and on the ECO's   ``make eco-saturation-bench``,
                                                                netlist (3,691 s and 4,030 s)             ``eco-saturation-bench-netlist``;
                                                                                                          run 017
ECO netlist against the patched RTL                             proved equal                              runs 017 and 018, equiv and rtl;
                                                                                                          ``make eco-equiv``
=============================================  ===============  ========================================  ====================================

2.4 Survivors and not checked
-----------------------------

Two mutants survived the ECO's mutant check. The SAT_COUNT full-compare
mutant (``sat_count == 16'hf7ff``) is caught by the saturation bench's
negative test, which the sign-off does not run at a release. The lost reset
of ``u_psum.g_lane[0].done_marks`` was proved unobservable again on the
patched RTL (``make mutant-proofs MUTANT_RTL=build/eco/src/rtl``, run 017).

On both layouts of run 018 the kit's extra DRC rules and density were not
run, and the SRAMs are black boxes in DRC and LVS. 2,219 (release 1.0) and
2,212 (ECO 1) compare points of the RTL comparison rest on 20,000 random
cycles. The IR figure takes the feed points as ideal supplies, and the
resets are timed by maximum delays alone.

3. Release 2.0
==============

3.1 Commit and runs
-------------------

Release 2.0 is commit d60ea52 (version 2), the 175 MHz grade with ECO 1 in
the RTL. Its layout is that of commit 55f21fd (run 021, attempt j), signed
off at two grades: 155 MHz under the requirements' limits (``azdec``) and
175 MHz under that grade's locked limits (``azdec_175mhz``). Run 024 built
d60ea52 from a clean checkout to the same layout (DEF md5
bcfa6da22ceed06c0e2fe75e7f214de9). 175 MHz was met, so no fall-back to
155 MHz was needed. The runs behind the release are listed below.

===  =======  ==============================================  ========================================
Run  Commit   Command                                         Outcome
===  =======  ==============================================  ========================================
020  50ad684  synthesis and placement at 5.714 ns             free period with the planned SRAM lead,
                                                              placed at -0.063 ns on 3 endpoints
021  55f21fd  clock tree, routing and slew ECO, attempts a    attempt j is the final layout, +0.154 ns
              to j                                            of setup on the flow's extraction
022  55f21fd  ``make signoff SIGNOFF_FLAGS=--record           SIGNOFF PASS on ``azdec`` and
              SIGNOFF_JOBS=10`` in the project's folder       ``azdec_175mhz``, 29 checks each, own
                                                              checks pass at both grades
023  55f21fd  the kit's extra DRC rules, one run on one core  0 markers in 2,994 s
024  d60ea52  ``make signoff-release SIGNOFF_JOBS=8`` on a    SIGNOFF PASS on both configurations, 30
              clean checkout                                  checks each with the record, saturation
                                                              bench passes on the final netlist
026  dd8b33f  ``.ci/run`` on a clean clone, empty HOME,       ``ci: 15 passed, 0 failed`` in 2,367 s
              alone on the machine
027  d60ea52  ``make gds`` on a clean checkout, after         the same DEF (md5 bcfa6da2...), byte
              release 2.1's work began                        for byte
===  =======  ==============================================  ========================================

An earlier sign-off, on the layout of commit c21f849, failed ``electrical``
(a clock buffer driving twelve SRAM lead buffers, fanout 16 against 8) and
was stopped when the machine ran out of memory. Commit 55f21fd puts each
lead buffer on the nearest tree net with room under the fanout limit.

In run 024 the project's own checks passed at both grades, the record check
of each configuration found 18 of 18 figures within 2% of run 022's, and the
saturation bench passed on the final netlist (no cell delays, ``clk_core``
at 6.45 ns). The release holds the following:

- RTL with release 1.1's function bit for bit. ECO 1's patches are part of
  the RTL, model, case generator and benches, which equal the locked
  copies. ID stays 0x415A4402 (version 2). No pipeline stage was added for
  175 MHz (specification, section 9, and run 020).
- Release 1.0's outline (die 2,869.92 x 1,443.96 um) and pin map. Every pin
  takes release 1.0's place from flow/pin_map.tcl, and the outline and 251
  pins of the new abstract equal release 1.1's, rebuilt from commit 0909fce
  (ECO DEF md5 3f6cc6d335cb4e02d430361948b9b088, run 022).
- No pending row in signoff/ and an empty pending list in the bench.

3.2 Against release 1.1
-----------------------

The table compares release 2.0 (run 022) with release 1.1 (run 018). Slack
is the sign-off's worst, at the slow corner for setup and the fast corner
for hold. ECO 1 moved no cell of release 1.0's layout, so release 1.1's
placement and clock tree figures are release 1.0's (runs 012 and 021).

================================================  ====================================  ======================================
Figure                                            Release 1.1                           Release 2.0
================================================  ====================================  ======================================
Flops                                             10,465                                10,465 (no stage added)
Synthesized cells (without buffers and ties)      116,981 (112,699), release 1.0's      118,027 (108,399)
                                                  netlist with ECO 1's 314 cells added
                                                  in layout
Placed utilization                                67.9%                                 67.7% (run 021)
Channel density, south and north                  70.3%, 70.2%                          66.9%, 69.6% (run 021)
Latency (beats)                                   unchanged                             unchanged, no stage added, read to
                                                                                        write-back at most 8 ``advance`` steps
SRAM clock lead over the record registers, slow   one tree level (0.2 to 0.3 ns)        0.954 to 1.760 ns (own timing check)
``clk_core`` mean latency, skew over flops, slow  1.765 ns, 0.170 ns                    2.314 ns, 0.244 ns
Setup, ``func``, at 6.45 ns                       +0.139 ns                             +0.834 ns
Setup, ``func``, at 5.714 ns                      not met (-0.647 ns placed, run 020)   +0.129 ns
Hold, ``func``, fast corner                       +0.075 ns                             +0.052 ns
Setup, ``shift``, slow corner                     +3.930 ns                             +3.808 ns
Hold, ``shift``, fast corner                      +0.075 ns                             +0.052 ns
Power, typical corner, 155 MHz workload           187.1 mW                              192.1 mW
Power, typical corner, 175 MHz workload                                                 213.0 mW
Static drop (sign-off, feeds every 200 um)        0.114%                                0.125% at 155 MHz, 0.141% at 175 MHz
================================================  ====================================  ======================================

3.3 Cells and flops by unit
---------------------------

Flops and cells by unit at synthesis are given below. Release 1.1 is
release 1.0's netlist with ECO 1's 22 flops (u_out 5, u_regs 17) and 292
other cells added in layout. Release 2.0 synthesizes ECO 1 with the rest
under a free period, which leaves buffer trees for placement to rebuild.
Release 2.0's columns are run 020, run c (commit 50ad684). Release 1.0's
totals are those of runs 011 and 012, and no run record holds its split by
unit.

================  ====================  ==========  ====================  ==========
Unit              Cells (buffers), 1.0  Flops, 1.0  Cells (buffers), 2.0  Flops, 2.0
================  ====================  ==========  ====================  ==========
u_seed            16,018 (1,178)        2,795       17,895 (1,259)        2,795
u_polyphase0, 1   34,216 (837)          1,863       34,995 (2,976)        1,863
u_reramp0, 1      23,077 (215)          1,187       20,479 (1,472)        1,187
u_deramp0, 1      15,547 (227)          1,471       14,273 (961)          1,471
u_psum            3,942 (540)           896         4,516 (620)           896
u_regs            3,410 (368)           762         3,560 (396)           779
four phasor ROMs  14,716 (580)          292         15,124 (1,676)        292
two phase loops   3,377 (96)            530         4,359 (96)            530
u_out             1,322 (83)            272         1,461 (17)            277
others            1,356 (156)           375         1,365 (153)           375
total             116,981 (4,280)       10,443      118,027 (9,626)       10,465
================  ====================  ==========  ====================  ==========

3.4 Targets and results
-----------------------

The figures below are from run 022 on the layout of commit 55f21fd unless
the row says otherwise. The limits are the requirements' at 155 MHz and
the 175 MHz grade's locked limits.

=======================================================  ====================================  ====================================  ============================
Target                                                   155 MHz (``azdec``)                   175 MHz (``azdec_175mhz``)            Source
=======================================================  ====================================  ====================================  ============================
Core clock at the slow corner                            setup +0.834 ns at 6.45 ns            setup +0.129 ns at 5.714 ns           run 022, slack
Hold, 50 ps uncertainty                                  +0.052 ns (fast corner)               +0.052 ns (fast corner)               run 022, slack
Uncertainty, OCV, crossing bound                         3% setup (0.194 ns), 50 ps hold, 5%   3% setup (0.172 ns), 50 ps hold, 5%   run 022, sdc, constrained
                                                         OCV, crossings bounded at 6.45 ns,    OCV, crossings bounded at 5.714 ns,
                                                         held by the SDCs                      held by the SDCs
``clk_reg`` 50 MHz, scan shift 25 MHz                    timed in both modes, no failing       the same                              run 022, slack
                                                         endpoint
Port budgets (input 40%, output 50%, register port 45%)  from the mean clock arrival           the same, of 5.714 ns                 run 022, sdc, clocks
Modes func and shift, full scan, clock gating            16 chains (longest 693), 10,465 scan  the same layout                       run 022, own checks (scan
                                                         flops                                                                       shift)
Outline about 2:1, utilization                           1.99:1, 67.7% placed, 69.5% routed    the same layout                       run 022, targets; run 021
                                                                                                                                     (placed)
About 105,000 cells (ceiling 210,000)                    118,027 synthesized, 108,399 without  the same                              run 022, size
                                                         buffers and ties
Edges and layers                                         held, no TopMetal2 wire               the same                              run 022, routing; ``make
                                                                                                                                     checks`` (targets)
Static IR drop 3% per rail                               0.125% (own estimate 0.189% VDD,      0.141% (own estimate 0.213% VDD,      run 022, ir; ``make
                                                         0.133% VSS)                           0.150% VSS)                           ir-estimate``
Throughput, 512-bin and 64-bin strips                    310.08 and 310.08 Msample/s (at       350.02 and 350.02 Msample/s (at       run 022, bench
                                                         least 309)                            least 349)
Bit-exact against the model                              12 bench runs on the RTL and both     the same at 5.714 ns                  run 022, bench, gatesim; run
                                                         netlists, the saturation bench on                                           024 (final netlist)
                                                         the RTL (extra bench) and on the
                                                         final netlist at the release
Resets in every cycle of an access                       5,904, 4,248, 9,342 and 4,032 cases   6,498 and 10,386 cases at 175/50 and  ``make reset-bench-rates``
                                                         at 155/50, 25/50, 155/25 and 25/25    175/25 MHz (run at 5.70 ns)
                                                         MHz
Coverage and mutants                                     100% lines and branches, mutants      the same RTL                          run 022, coverage, mutants
                                                         93.3% (all) and 100% (control) by
                                                         the design's own bench, the one
                                                         survivor (lost reset of
                                                         ``done_marks``) proved unobservable
                                                         (run 017, ``make mutant-proofs``)
DRC and LVS                                              0 markers, LVS clean, the kit's       the same layout                       run 022, drc, lvs; run 023
                                                         extra rules 0 markers (run 023)
Equivalence with the RTL                                 synthesized netlist proved equal to   the same                              run 022, equiv, rtl,
                                                         the RTL (58 s), final netlist proved                                        equivalence log; run 026
                                                         in CI, the sign-off's equiv and rtl                                         (ci-equiv)
                                                         pass
Power on the workload, typical corner                    192.1 mW                              213.0 mW                              run 022, power; Integration
                                                                                                                                     Notes, section 9
Global routing                                           24 tracks over the adjusted capacity  the same layout                       run 021
                                                         on 23 gcell edges, none short of
                                                         free tracks, detailed route clean
=======================================================  ====================================  ====================================  ============================

The power of each grade at each corner is in Integration Notes, section 9,
and the slack of each mode and corner in Timing Summary, section 8.

3.5 Hand-off views
------------------

``make views`` wrote one set of views from the routed database of run 022,
and ``make check-views check-views-test`` checked them against the layout.
The modes are ``func`` (155 MHz), ``func_175mhz`` and ``shift``. Each has
its own hand-off SDC and Liberty models at each corner, because the models
are written with the mode's constraints. The files are listed below, where
MODE is ``func``, ``func_175mhz`` or ``shift`` and CORNER is
slow_1p08V_125C, typ_1p20V_25C or fast_1p32V_m40C.

===========================  =======================================  ======================================
View                         Make target                              File
===========================  =======================================  ======================================
GDS                          ``make gds``                             build/flow/azdec.gds
LEF abstract                 ``make views``                           build/flow/views/azdec.lef
Liberty per mode and corner  ``make views``                           build/flow/views/azdec_MODE_CORNER.lib
Netlist                      ``make views``                           build/flow/views/azdec.v
SPEF per corner              ``make view-parasitics`` (run by views)  build/flow/views/azdec_CORNER.spef
SDC per mode, stand-alone    ``make handoff-sdc`` (run by views)      build/flow/views/azdec_MODE.sdc
===========================  =======================================  ======================================

Every view check and self-test passed on these views (run 022): the LEF
against the DEF (251 pins), the Liberty models of 3 modes at 3 corners
within 10 ps of flat timing, the netlist view proved equal to the final
netlist, the hand-off SDCs within 5 ps of the working ones, the view
parasitics within 0.1% and 1 ps of the sign-off's, and the timing summary's
self-test. The timing summary of the mode ``func_175mhz`` needs commit
6f34f24, which changes only that check (run 024).

3.6 Run times
-------------

The times of the release's runs are listed below.

========================================  =============================================  ===
Step                                      Time                                           Run
========================================  =============================================  ===
``make signoff-release``, clean checkout  3,253 s (54 min), of which synthesis to GDS    024
                                          about 6.5 min
Saturation bench on the final netlist     2,851 s, beside the two sign-offs              024
Sign-off of one configuration, 10 jobs    last check done after 1,061 s (``azdec``) and  022
                                          972 s (``azdec_175mhz``)
The kit's extra DRC rules, one core       2,994 s                                        023
``.ci/run``, clean clone, alone           2,367 s, of which the reset bench 397 s, the   026
                                          flow 441 s and the layout checks of the two
                                          grades 494 and 327 s
========================================  =============================================  ===

3.7 Not checked
---------------

- The kit's density rules were not run, and the SRAMs are black boxes in
  DRC and LVS (runs 022 and 023).
- The saturation bench on the final netlist runs only at a release (run
  024), not in run 022 or in CI.
- The views and their checks, the pin map comparison, the power of each
  grade and corner and the kit's extra DRC rules ran in the project's
  folder on the same layout (runs 022 and 023), not in the release run.
- The SAT_COUNT full-compare mutant was not drawn in run 022.

4. Release 2.1
==============

4.1 Commit and runs
-------------------

Release 2.1 is commit 9be84c0 (version 2), the next base-layer revision of
release 2.0. It keeps release 2.0's RTL, function, benches, locked limits,
outline and pin map, and adds 61 clusters of spare cells for later changes
of function in metal only, and a decap fill (specification, section 10).
Its layout is that of commit 0ae8994, which 9be84c0 builds byte for byte
(DEF md5 ab1905cfb33b1eb0d66cd999b69b7426); this database is the start of
the next change. 175 MHz was met with the spares, so no fall-back to
155 MHz was needed. The commits after 9be84c0 add records and the order of the steps within
CI (ecfa7d4, which run 033 ran), and change no input of the layout. The runs
behind the release are listed below.

===  =======  ==============================================  ========================================
Run  Commit   Command                                         Outcome
===  =======  ==============================================  ========================================
027  d60ea52  ``make gds`` on a clean checkout of release     release 2.0's DEF again, byte for byte
              2.0
028  d60ea52  ``make decap-trial``: release 2.0 filled with   0 DRC items, M1.b included, so the fill
              decap, the sign-off's DRC alone                 takes decap
029  0ae8994  flow with the spare stage                       61 clusters, +0.077 ns setup at
                                                              5.714 ns on the flow's extraction, 20
                                                              tracks of global-route overflow
030  0ae8994  ``make signoff SIGNOFF_FLAGS=--record`` in the  SIGNOFF PASS on ``azdec`` and
              project's folder                                ``azdec_175mhz``, 29 checks each, own
                                                              checks and views pass
031  9be84c0  ``make signoff-release SIGNOFF_JOBS=8`` on a    SIGNOFF PASS on both configurations, 30
              clean checkout                                  checks each with the record, DEF md5
                                                              ab1905cf..., saturation bench passes on
                                                              the final netlist, 4,519 s
032  0ae8994  the kit's extra DRC rules, one run on one core  0 markers in 4,513 s
033  ecfa7d4  ``.ci/run`` on a clean clone, empty HOME        ``ci: 16 passed, 0 failed`` in 1,399 s
===  =======  ==============================================  ========================================

4.2 Against release 2.0
-----------------------

The main figures are compared below (runs 022 and 027 against runs 029
and 030).

=============================================  =====================  =====================
Figure                                         Release 2.0            Release 2.1
=============================================  =====================  =====================
cells in the layout (fill aside)               132,428                134,714 (2,440 spare)
scan flops, longest ``clk_core`` chain         10,465, 693            10,587, 701
placed utilization                             67.7%                  68.5%
channel density, south / north                 66.9% / 69.6%          67.1% / 68.8%
global route over the adjusted capacity        24 tracks              20 tracks
setup, slow corner, 155 / 175 MHz              +0.834 / +0.129 ns     +0.711 / +0.143 ns
hold, fast corner                              +0.052 ns              +0.049 ns
SRAM clock lead, slow corner                   0.954 to 1.760 ns      0.796 to 1.284 ns
power, typical corner, 155 / 175 MHz           192.1 / 213.0 mW       193.7 / 214.8 mW
static drop, 155 / 175 MHz                     0.125% / 0.141%        0.169% / 0.191%
fill                                           plain                  decap where it fits
=============================================  =====================  =====================

4.3 Targets and results
-----------------------

The targets of the requirements against release 2.1's figures, as the
README gave them while release 2.1 was the signed-off release, are listed
below. Figures are from run 030 on the layout of commit 0ae8994, which
release commit 9be84c0 builds, unless the row names another run.

.. list-table::
   :header-rows: 1
   :widths: 28 30 30 12

   * - Target
     - 155 MHz (``azdec``)
     - 175 MHz (``azdec_175mhz``)
     - Run
   * - Core clock, slow corner
     - setup +0.711 ns at 6.45 ns
     - setup +0.143 ns at 5.714 ns
     - 030
   * - Hold, 50 ps uncertainty
     - +0.049 ns (fast corner)
     - +0.049 ns (fast corner)
     - 030
   * - Uncertainty 3% setup and 50 ps hold, 5% OCV, crossing bound of one core period
     - held by the SDCs (0.194 ns, 6.45 ns)
     - held by the SDCs (0.172 ns, 5.714 ns)
     - 030
   * - ``clk_reg`` 50 MHz, scan shift 25 MHz
     - no failing endpoint (shift setup +3.485 ns)
     - the same
     - 030
   * - Port budgets (input 40%, output 50%, register port 45%)
     - from the mean clock arrival
     - the same, of 5.714 ns
     - 030
   * - Full scan, clock gating
     - 16 chains (longest 701), 10,587 scan flops, 122 of them spare
     - the same layout
     - 030
   * - Outline about 2:1, utilization
     - 1.99:1, 68.5% placed, 70.3% routed (fill and decap aside)
     - the same layout
     - 029
   * - About 105,000 cells (ceiling 210,000)
     - 118,027 synthesized, 108,399 without buffers and ties; 2,440 spare cells in the layout
     - the same
     - 030
   * - Edges and layers
     - held, no TopMetal2 wire
     - the same
     - 030
   * - Static IR drop 3% per rail
     - 0.169% (own estimate 0.152% VDD, 0.147% VSS)
     - 0.191% (own estimate 0.170% VDD, 0.165% VSS)
     - 030
   * - Throughput, 512-bin and 64-bin strips
     - 310.08 and 310.08 Msample/s (at least 309)
     - 350.02 and 350.02 Msample/s (at least 349)
     - 030
   * - Bit-exact against the model
     - 12 bench runs on the RTL and both netlists; saturation bench on the RTL and the final netlist
     - the same at 5.714 ns
     - 030, 031 (9be84c0)
   * - Resets in every cycle of an access
     - 5,904, 4,248, 9,342 and 4,032 cases at 155/50, 25/50, 155/25 and 25/25 MHz
     - 6,498 and 10,386 cases at 175/50 and 175/25 MHz (5.70 ns)
     - 033 (ecfa7d4)
   * - Coverage and mutants
     - 100% lines and branches, mutants 93.3% (all) and 100% (control)
     - the same RTL
     - 030
   * - DRC and LVS
     - 0 markers, LVS clean; 0 markers with the kit's extra rules
     - the same layout
     - 030, 032
   * - Equivalence with the RTL
     - ``equiv`` and ``rtl`` pass with the spares in the netlist; final netlist proved by the equivalence checker
     - the same
     - 030, 033 (ecfa7d4)
   * - Power on the workload, typical corner
     - 193.7 mW
     - 214.8 mW
     - 030
   * - Global routing
     - 20 tracks over the adjusted capacity, none short of free tracks; detailed route clean
     - the same layout
     - 029

4.4 Not checked
---------------

- Release 2.2 (section 5) is the first metal-only change made on the
  release's base layers.
- Power at the slow and fast corners was not run again.
- The kit's density rules were not run, and the SRAMs are black boxes in
  DRC and LVS. The kit's extra rules
  found no marker on the release layout (run 032).

5. Release 2.2 (ECO 2)
======================

5.1 Commit and runs
-------------------

Release 2.2 is commit 552bb40 (version 3, ID 0x415A4403), the first change
of function made in metal only on release 2.1's base layers: SHORT_COUNT at
0x07 (specification, section 11). Its layout is the ECO stage's result on
release 2.1's routed database (DEF md5 88c04c59d1b5fef28a180b5427f5beb5),
which every commit from 2c6c8bd on builds byte for byte. No cell was
added, removed, resized or moved; 168 nets were rerouted, and only Metal1
to Metal5 and Via1 to Via4 differ from release 2.1's GDS. Both grades were
met, so no fall-back to 155 MHz was needed. Run 038 first signed off
commit 114d640, which builds the same layouts, but three of its four
sign-offs had to be finished outside the release command after a stamp
race; 552bb40 adds the fixes to the release command (a stamp file of each
make, a check folder made first, a disk check), and run 045 signed it off
in one ``make signoff-release``. The runs behind the release are listed
below.

===  =======  ==============================================  ========================================
Run  Commit   Command                                         Outcome
===  =======  ==============================================  ========================================
034  20d836c  ECO stage, four attempts with a synthesized     -3.044 to -0.457 ns at 175 MHz by the
              cone                                            stage's own timing; one route marker
035  39539bd  ECO stage, three attempts with a hand-mapped    +0.136, +0.275, +0.285 ns at
              cone in four slices                             ``rdata_q``; the last with TopMetal1
                                                              unchanged
036  2c6c8bd  ``make -k signoff-eco2-175mhz                   SIGNOFF PASS on ``azdec_eco2`` and
              signoff-eco2-155mhz SIGNOFF_FLAGS=--record``    ``azdec_eco2_175mhz``, 30 checks each;
                                                              own checks pass
037  da50e3d  ``.ci/run`` on a clean clone, empty HOME        ``ci: 17 passed, 0 failed`` in 1,475 s
038  114d640  ``make signoff-release SIGNOFF_JOBS=8`` on a    SIGNOFF PASS on all four configurations
              clean checkout, three sign-offs finished by     with the record; own checks pass; the
              their targets after a stamp race                saturation bench passes on both final
                                                              netlists
039  1d5ff14  release 2.2's views, timing summary and power   views and checks pass; abstract equal to
                                                              release 2.1's pin by pin
040  8bc3eca  ``.ci/run`` on a clean clone, empty HOME        ``ci: 17 passed, 0 failed`` in 1,442 s
041  1cd2523  ``.ci/run`` at the landing                      ``ci: 8 passed, 9 failed``: the disk was
                                                              full; a disk check follows
042  a7513f5  ``.ci/run`` on a clean clone, empty HOME        ``ci: 17 passed, 0 failed`` in 1,416 s
043  a7513f5  ``make signoff-release SIGNOFF_JOBS=8`` on a    stopped: ``azdec_175mhz`` killed for want
              clean checkout                                  of memory beside run 044, and a check
                                                              folder made too late
044  a7513f5  the kit's extra DRC rules on release 2.2's      0 markers, 862 rules, 4,491 s
              GDS, one run on one core
045  552bb40  ``make signoff-release SIGNOFF_JOBS=8`` on a    exit 0 after 7,085 s: SIGNOFF PASS on all
              clean checkout, the machine to itself           four configurations with the record; own
                                                              checks pass; the saturation bench passes
                                                              on both final netlists
046  2949574  ``.ci/run`` on a clean clone, empty HOME        ``ci: 17 passed, 0 failed`` in 1,260 s
===  =======  ==============================================  ========================================

5.2 Against release 2.1
-----------------------

The README gives release 2.2's figures against release 2.1's. Setup, hold,
drop and the clocks equal release 2.1's within 1 ps; the change's own
endpoints have +0.358 ns (``rdata_q``) and +0.717 ns (SHORT_COUNT's flops)
at 175 MHz, and power reads 0.4% under release 2.1 on the patched bench's
workload.

5.3 Not checked
---------------

- The sign-off's DRC passed, and the kit's extra DRC rules, which the
  release bars leave out at this size, found no marker in one run on one
  core (run 044, 4,491 s). The kit's density rules fail on the macro
  without metal fill, on minimums only (run 047): the chip's fill must
  bring Metal1 to TopMetal2 up to them.
- The reset bench runs on the patched RTL only. The lock's changed reset
  bench fails on release 2.2's register port, whose resets clear the other
  domain's end of the handshake between that domain's clock edges
  (``make reset-bench-frozen``); release 2.3 mends it.

6. Release 2.3 (ECO 3)
======================

6.1 Commit and runs
-------------------

Release 2.3 is commit 84e7271 (version 3, ID 0x415A4403): release 2.2's base
layers with the register port's reset structure of the specification,
section 3.2, made in metal only (specification, section 12). Its layout is
the ECO stage's result on release 2.2's routed database (DEF md5
967dca9ae636783e73568e6083301d00). No cell was added, removed, resized or
moved; 29 nets were rerouted, and only Metal1 to Metal5 and Via1 to Via4
differ from release 2.2's GDS. The ID is release 2.2's. The runs behind the
release are listed below.

===  =======  ==============================================  ========================================
Run  Commit   Command                                         Outcome
===  =======  ==============================================  ========================================
048  abad79c  ``make eco3-route-all``, the reset bench at     no marker with Metal1 pin vias kept in
              six pairs, the port check, the negative test    their pins (one without); equivalence
              and the equivalence proof, in the project's     proved; 6 of 6 pairs; 7 of 7 faults
              folder                                          (8 of 8 after run 049)
049  4c8d095  ``make signoff-eco3-155mhz``, then 175 MHz,     SIGNOFF PASS on ``azdec_eco3`` and
              ``SIGNOFF_FLAGS=--record``; then ``make         ``azdec_eco3_175mhz``, 30 checks each;
              eco3-views``                                    own checks and views pass
050  84e7271  ``.ci/run`` on a clean clone, empty HOME        ``ci: 17 passed, 0 failed`` in 1,533 s
051  84e7271  ``make signoff-release SIGNOFF_JOBS=8`` on a    exit 0 after 4,882 s: SIGNOFF PASS on
              clean checkout, the machine to itself           both configurations with the record; own
                                                              checks pass; the saturation bench passes
                                                              on the final netlist in 3,944 s
052  0d38a43  ``.ci/run`` on a clean clone, empty HOME        ``ci: 17 passed, 0 failed`` in 1,268 s
===  =======  ==============================================  ========================================

6.2 Against release 2.2
-----------------------

The README gives release 2.3's figures against release 2.2's. Setup, hold,
power, drop and the clocks equal release 2.2's; the read data register's
worst setup at 175 MHz by the stage's own timing went from +0.285 ns to
+0.273 ns.

6.3 Not checked
---------------

- The kit's extra DRC rules and density rules were not run on release
  2.3's GDS; the change adds wires of 29 nets on Metal1 to Metal5 to
  release 2.2's, on which both ran (runs 044 and 047).
- Power at the slow and fast corners was not run for release 2.3.
- The reset bench and the port check run on the patched RTL only, not on
  the final netlist; the equivalence proofs tie the two.
- The crossings check takes ECO 3's clear into the other domain on its
  listed reason and does not verify its structure.
