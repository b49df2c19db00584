# azdec: azimuth deramp decimator

`azdec` is a flat hard macro in IHP SG13G2 for the onboard processor of a
spaceborne TOPS SAR. It takes range-compressed azimuth lines of 64 to 512
bins, two bins per cycle, removes each bin's azimuth chirp, filters every
bin across lines with a 16-tap polyphase filter that decimates by four,
restores the chirp at the output line's time and sends one line out for
every four in. The partial sums live in twelve 256x32 two-port SRAMs
(RM_IHPSG13_2P_256x32_c2_bm_bist). `LANES = 2`. One layout is signed off at
two grades: 155 MHz under the requirements' limits (`azdec`) and 175 MHz
(`azdec_175mhz`).

![routed layout of release 2.0 (commit d60ea52, run 022)](runs/layout.png)

## Status

**Release 2.0** (version 2, the 175 MHz grade with ECO 1 in the RTL) is
commit d60ea52. Its layout was signed off at both grades in the project's
folder (run 022, `make signoff SIGNOFF_FLAGS=--record`): **SIGNOFF PASS** on
`azdec` at 155 MHz (29 checks) and on `azdec_175mhz` at 175 MHz (29
checks), with the project's own checks and drop estimate passing at both
grades. The release run of a clean checkout of d60ea52 (run 024,
`make signoff-release`, runs/024_release.rst) rebuilt the same layout (DEF
md5 bcfa6da2...) and gave **SIGNOFF PASS** on both configurations at the
release bars (30 checks each, the record among them); the project's own
checks passed at both grades, and the saturation bench passed on the final
netlist (without cell delays, at 6.45 ns; 3,253 s in all). The views and their checks passed on the same
layout (run 022), and the kit's extra DRC rules found no marker (run 023).
175 MHz is met, so no fall-back to 155 MHz was needed.

**Release 1.1** (version 2, ECO 1 on release 1.0's routed database) and
**release 1.0** build from commit 0909fce and were signed off in runs 018
and 013. Their records are kept below. A clean checkout of 0909fce still
rebuilds both layouts byte for byte (DEF md5 9f7d9b37... and 3f6cc6d3...,
rebuilt again for the pin map of release 2.0).

- RTL: release 1.1's function bit for bit; ECO 1's patches are part of the
  RTL, model, case generator and benches, which equal the locked copies. ID
  stays 0x415A4402 (version 2). No pipeline stage was added for 175 MHz
  (doc/specification.rst, section 9; runs/020).
- Outline and pin map: release 1.0's (die 2,869.92 x 1,443.96 um); every pin
  takes release 1.0's place from flow/pin_map.tcl, and the new abstract's
  pins equal release 1.1's (runs/022).
- signoff/ has no pending row. The bench's pending list is empty.

## Release 2.0 against release 1.1

The table compares release 2.0 (run 022, commit 55f21fd, the layout that
the release run rebuilds) with release 1.1 (run 018). Slack is the sign-off's
worst at the slow corner for setup and the fast corner for hold.

| Figure | Release 1.1 (run 018) | Release 2.0 (run 022) |
|---|---|---|
| Flops | 10,465 | 10,465 (no stage added) |
| Synthesized cells, without buffers and ties | 116,981 (112,699), release 1.0's netlist with ECO 1's 314 added in layout | 118,027 (108,399) |
| Flops and cells by unit | release 1.0: runs/001 | runs/020, section 3 |
| Placed utilization (cells over core less macros and halos) | 67.9% | 67.7% |
| Channel density, south and north | 70.3%, 70.2% | 66.9%, 69.6% |
| Latency (beats) | unchanged | unchanged: no stage added; read to write-back at most 8 `advance` steps |
| SRAM clock lead over the record registers, slow corner | one tree level (0.2 to 0.3 ns) | 0.954 to 1.760 ns (own timing check) |
| `clk_core` mean latency, skew over flops, slow corner | 1.765 ns, 0.170 ns | 2.314 ns, 0.244 ns |
| Setup, func, at 6.45 ns | +0.139 ns | +0.834 ns |
| Setup, func, at 5.714 ns | not met | +0.129 ns |
| Hold, func, fast corner | +0.075 ns | +0.052 ns |
| Setup, shift, slow corner | +3.930 ns | +3.808 ns |
| Hold, shift, fast corner | +0.075 ns | +0.052 ns |
| Power, typical corner, 155 MHz workload | 187.1 mW | 192.1 mW |
| Power, typical corner, 175 MHz workload | | 213.0 mW |
| Static drop (sign-off, TopMetal2 feeds every 200 um), 155 / 175 MHz | 0.114% | 0.125% / 0.141% |

Flops and cells by unit at synthesis are given below. Release 1.1 is
release 1.0's netlist with ECO 1's 22 flops (u_out 5, u_regs 17) and 292
other cells added in layout; release 2.0 synthesizes ECO 1 with the rest,
under a free period that leaves buffer trees for placement to rebuild.

| Unit | Cells (buffers), release 1.0 synthesis | Flops, 1.0 | Cells (buffers), release 2.0 | Flops, 2.0 |
|---|---|---|---|---|
| u_seed | 16,018 (1,178) | 2,795 | 17,895 (1,259) | 2,795 |
| u_polyphase0, 1 | 34,216 (837) | 1,863 | 34,995 (2,976) | 1,863 |
| u_reramp0, 1 | 23,077 (215) | 1,187 | 20,479 (1,472) | 1,187 |
| u_deramp0, 1 | 15,547 (227) | 1,471 | 14,273 (961) | 1,471 |
| u_psum | 3,942 (540) | 896 | 4,516 (620) | 896 |
| u_regs | 3,410 (368) | 762 | 3,560 (396) | 779 |
| four phasor ROMs | 14,716 (580) | 292 | 15,124 (1,676) | 292 |
| two phase loops | 3,377 (96) | 530 | 4,359 (96) | 530 |
| u_out | 1,322 (83) | 272 | 1,461 (17) | 277 |
| others | 1,356 (156) | 375 | 1,365 (153) | 375 |
| total | 116,981 (4,280) | 10,443 | 118,027 (9,626) | 10,465 |

## Targets and results, release 2.0

Figures are from run 022 (commit 55f21fd, `make signoff SIGNOFF_FLAGS=--record`
in the project's folder), which recorded both configurations, unless the row
says otherwise.

| Target (requirements; 175 MHz grade's locked limits) | 155 MHz (`azdec`) | 175 MHz (`azdec_175mhz`) | Source |
|---|---|---|---|
| Core clock at the slow corner | setup +0.834 ns at 6.45 ns | +0.129 ns at 5.714 ns | run 022, slack |
| Hold, 50 ps uncertainty | +0.052 ns (fast corner) | +0.052 ns (fast corner) | run 022, slack |
| Uncertainty 3% setup, 50 ps hold; 5% OCV; crossing bound one core period | held by the SDCs (0.194 ns, 6.45 ns) | held by the SDCs (0.172 ns, 5.714 ns) | run 022, sdc, constrained |
| clk_reg 50 MHz, scan shift 25 MHz | timed in both modes; no failing endpoint | the same | run 022, slack |
| Input stream 40%, output 50%, register port 45% | budgets from the mean clock arrival | the same, of 5.714 ns | run 022, sdc, clocks |
| Modes func and shift; full scan, clock gating | 16 chains (longest 693), 10,465 scan flops | the same layout | run 022, make checks (scan shift) |
| Outline about 2:1, utilization | 1.99:1; 67.7% placed, 69.5% routed | the same layout | run 022, targets, own timing check |
| About 105,000 cells (ceiling 210,000) | 118,027 synthesized, 108,399 without buffers and ties | the same | run 022, size |
| Edges and layers | held; no TopMetal2 wire | the same | run 022, routing; make checks (targets) |
| Static IR drop 3% per rail | 0.125% (own estimate 0.189% VDD, 0.133% VSS) | 0.141% (own estimate 0.213% VDD, 0.150% VSS) | run 022, ir; make ir-estimate |
| Throughput, 512-bin and 64-bin strips | 310.08 and 310.08 Msample/s (at least 309) | 350.02 and 350.02 Msample/s (at least 349) | run 022, bench |
| Bit-exact against the model | 12 bench runs on the RTL and both netlists; the saturation bench on the RTL (extra bench) and on the final netlist at the release | the same at 5.714 ns | run 022, bench, gatesim; run 024 |
| Resets alone and together, every cycle of an access | 155/50, 25/50, 155/25, 25/25 MHz: 5,904, 4,248, 9,342, 4,032 cases | 175/50, 175/25 MHz (run at 5.70 ns): 6,498 and 10,386 cases | make reset-bench-rates |
| Coverage and mutants | 100% lines and branches; mutants 93.3% (all) and 100% (control) by the design's own bench; the one survivor, the lost reset of `done_marks`, was proved unobservable on this RTL (run 017, `make mutant-proofs`) | the same RTL | run 022, coverage, mutants |
| DRC and LVS | 0 markers, LVS clean; the kit's extra rules: 0 markers (run 023) | the same layout | run 022, drc, lvs; runs/023 |
| Equivalence with the RTL | synthesized and final netlists proved equal to the RTL by the equivalence checker; the sign-off's equiv and rtl checks pass | the same | run 022, equiv, rtl; runs/022_signoff/equiv_synth.txt; CI (ci-equiv) |
| Power on the workload, typical corner | 192.1 mW | 213.0 mW | run 022, power; doc/integration.rst, section 9 |
| Global routing | 24 tracks over the adjusted capacity on 23 gcell edges, none short of free tracks; detailed route clean | the same layout | runs/021 |

## Open items

- 175 MHz closes with the slew ECO on the routed database and a setup
  margin of 0.35 ns before routing (runs/021). The global route leaves
  24 tracks over the adjusted capacity at the gaps and east end of the
  south inner macro row, where lane 1's filter crosses it; none is short of
  free tracks and the detailed route is clean.
- The SRAM clock leads are 0.95 to 1.76 ns at the slow corner, above the
  specification's 0.64 ns, because the tree nets with the right arrival are
  often full under the fanout limit. The SRAM inputs keep their setup (the
  sign-off's slack check at 175 MHz passes), but with less in hand than a
  lead near 0.75 ns would leave.
- The saturation bench on the final netlist takes about an hour and runs at
  a release (`make signoff-release`), not in CI or `make signoff`. When the
  sign-off draws the SAT_COUNT full-compare mutant (run 018; not drawn in
  run 022), it survives the twelve bench runs; the saturation bench catches
  it (its negative test), but an extra bench does not count at a release.
- The kit's density rules were not run. The SRAMs are black boxes in DRC and
  LVS.
- The reset bench takes periods in steps of 50 ps, so the 175 MHz pairs run
  at 5.70 ns (175.4 MHz), not 5.714 ns. It runs the six pairs of clock rates
  of the specification's table, not the rates between them.
- Compare points of the RTL comparison in the deramp multiplier products
  rest on random cycles; the equivalence checker's proof covers the whole
  netlist (`make ci`, ci-equiv).
- The IR figures treat the chip's TopMetal2 stripes as ideal supplies; the
  chip grid's own drop comes on top (doc/ir_feeds.rst).
- The project's timing check covers the slow and fast corners, which the
  flow extracts; the typical corner's figures come from the sign-off and
  the timing summary (doc/timing.rst, section 7).
- `LANES = 1` is stated in the specification and not implemented:
  elaboration stops for any value but 2.
- The tree-wide duplicate listing shows repeated instance wiring of the two
  lanes and repeated clock-gate blocks in the RTL, left as they are. The
  proof wrapper of the lost-reset mutant (checks/mutant_proofs/azdec_psum_tail.v)
  repeats the top level's wiring of the partial sums, reramp and output
  stage; the reset bench repeats the top-level bench's instance and SRAM
  model wiring. The ECO stage (flow/eco.tcl) and the finish stage
  (flow/finish.tcl) repeat the opening lines with which the other stages
  read the views and the database. The listing of this release's changes
  (against commit 22d8c68) shows, besides these, only ECO 1's folded code
  (output stage, register map, model tests and case generator, kept as
  release 1.1 signed them off), the locked benches and the generated pin
  map.

## Documents

| Document | Contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | ports, clocks, resets, bit-exact formats, line and burst rules; section 9: the two grades and the 175 MHz plan |
| [doc/interface.rst](doc/interface.rst) | register map, status bits and the outcome of accesses that meet |
| [doc/floorplan.rst](doc/floorplan.rst) | outline and its derivation, macro strips, pins, clocking, scan and power grid; section 7: release 2.0 in the fixed outline |
| [doc/timing.rst](doc/timing.rst) | setup and hold per mode and corner, clocks, port budgets, exceptions; section 7: release 2.0 at both grades |
| [doc/integration.rst](doc/integration.rst) | outline, pin map, supplies and chip grid, power, clocks and resets, scan, views; section 9: grades |
| [doc/ir_feeds.rst](doc/ir_feeds.rst) | TopMetal2 feeds that the chip must give, and the drop with them |
| [doc/verification.rst](doc/verification.rst) | each bench run and its result on the RTL and both netlists |
| [doc/design_review.rst](doc/design_review.rst) | faults found in the plans, their fixes and covering runs; section 8: the 175 MHz plan |
| [runs/](runs/) | table of runs (runs.csv) and a record of each run that decided something |
| [tools/README.rst](tools/README.rst) | the tools of the flow, their versions and which step each runs |

## Hand-off views

`make views` writes one set of views from the routed database, and
`make check-views check-views-test` checks them against the layout. The
modes are `func` (155 MHz), `func_175mhz` and `shift`; each has its own
hand-off SDC and Liberty models at each corner, because the models are
written with the mode's constraints. In run 022's folder every view check and self-test passed on release 2.0's
views, the view parasitics and the timing summary among them
(runs/022_signoff/view_checks.txt), and the new abstract's pins equal
release 1.1's (runs/022_signoff/pin_map.txt).

| View | Make target | File |
|---|---|---|
| GDS | `make gds` | build/flow/azdec.gds |
| LEF abstract | `make views` | build/flow/views/azdec.lef |
| Liberty per mode, slow, typical, fast | `make views` | build/flow/views/azdec_{func,func_175mhz,shift}_{slow_1p08V_125C,typ_1p20V_25C,fast_1p32V_m40C}.lib |
| Netlist | `make views` | build/flow/views/azdec.v |
| SPEF per corner | `make view-parasitics` (run by views) | build/flow/views/azdec_CORNER.spef |
| SDC per mode, stand-alone | `make handoff-sdc` (run by views) | build/flow/views/azdec_{func,func_175mhz,shift}.sdc |

## Building and testing

The project needs the IHP SG13G2 kit in `$PDK_ROOT`, the OpenROAD flow
scripts' IHP platform in `$FLOW_HOME`, the tools named in
[tools/README.rst](tools/README.rst), Python 3, and the machine's sign-off
command `signoff`, which is the project's sign-off. Only its verdict
SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, case check, bench, coverage and mutants at 155 MHz, the bench at 175 MHz, the saturation bench and its negative tests, the reset bench at six pairs of rates, the ECO stage's plain stop, the flow through detailed routing, the early sign-off of both grades on the placed layout, floorplan, scan and channel targets, the routed-layout checks of both grades, router markers, equivalence, and the views with their checks; ends with `ci: N passed, N failed` |
| `make route gds` | synthesis, floorplan, scan, grid, placement, clock tree, routing, the slew ECO and GDS in build/flow/ |
| `make signoff` | the whole sign-off at 155 MHz (`signoff/azdec.toml`) and at 175 MHz (`signoff/azdec_175mhz.toml`) on one layout, each followed by the project's own checks and the drop estimate at that grade |
| `make signoff-release` | the same with the release bars, under which nothing may be open, and the saturation bench on the final netlist beside them |
| `make views` | the hand-off views in build/flow/views/ |
| `make power-corners` | the sign-off's power check at each grade and corner, and one table |
| `signoff run signoff/azdec_extra_drc.toml --only drc --out build/extra_drc` | the kit's extra DRC rules on the layout (about an hour on one core) |
| `make reset-bench`, `make reset-bench-rates` | the reset bench at 155/50 MHz, and at six pairs of clock rates |
| `make saturation-bench`, `saturation-bench-test`, `saturation-bench-netlist` | the hold of SAT_COUNT at 0xFFFF on the RTL, its negative tests, and on the final netlist |
| `make mutant-proofs`, `make slow-core-check` | the proofs and the run that settle run 009's mutant survivors |
| `make channel-density`, `make check-timing` | the channels' placed density; slack, clock latency, skew and SRAM lead at the slow and fast corners |
| `make eco` | the ECO stage on the routed database; stops with a plain message while eco/ holds no patch |

`make` restarts from the first stage whose inputs changed in content. The
whole flow took about 7 minutes on 8 threads (run 024), and the sign-off of
one configuration 18 to 20 minutes at 10 jobs (run 022). `.ci/run`
(`make ci`) takes past 30 minutes: from a clean clone of commit dd8b33f with
an empty HOME, alone on the machine, it passed (`ci: 15 passed, 0 failed`)
in 2,367 s (run 026, runs/026_ci.rst, which gives each step's time). The
steps past five minutes are the reset bench (397 s), the flow (441 s) and
the layout checks of the two grades (494 and 327 s). `make signoff-release` took 54 minutes from a clean
checkout, most of it the saturation bench on the final netlist beside the
two sign-offs (run 024).

## Release 1.1 record: ECO 1 (version 2)

This section describes ECO 1 as it was made and signed off at commit
0909fce, where its patches, targets and configuration still stand; on
main the patches are part of the RTL and the ECO stage stays for the next
ECO.


ECO 1 adds an output saturation count: STATUS bit 13 SATURATED and the
register SAT_COUNT at 0x03, with ID version 2 (doc/interface.rst, section
3.7). It is made as a functional ECO on release 1.0's routed database: the
RTL, model, case and bench changes are patches in eco/, applied by
`make eco-src` to a copy in build/eco/src, and `make eco` runs the ECO stage
(flow/eco_patch.py, then flow/eco.tcl) on build/flow/6_final.odb. The
released read-data mux stays a kept net in the patched RTL, so only the new
bits are chosen behind it. New cells go only onto fill sites, every start
cell stays in place, new flops join `clk_core` leaves with room and
`clk_core` scan chains, and repair touches new cells only, on the ECO's
extracted wires (runs/015_eco_stage.rst). The ECO's sign-off configuration
is signoff/azdec_eco1.toml, with the same locked limits, a `[frozen]` table
against release 1.0's routed layout (ports, pins, pin order, outline,
placement) and the ECO's goals. The ECO's figures are listed below.

| Figure | Release 1.0 | ECO 1 | Source |
|---|---|---|---|
| Cells added (goal at most 400) | | 314: 22 flops, 279 gates, 13 buffers and repairs | runs 017 and 018, frozen; runs/015_eco_stage.rst |
| Cells removed, resized, moved (goal 0 each) | | 0, 0, 0 | runs 017 and 018, frozen |
| Fill cells removed, added (not counted above) | | 404, 349 | ECO log (build/eco/reports/eco_counts.rpt) |
| Nets rerouted (goal at most 900) | | 876: 314 new, 152 with new pins, the rest moved aside by the router | runs 017 and 018, frozen; runs/016_eco_layout.rst |
| Setup slack, least setup-type item (goal at least 0) | +0.175 ns (core reset recovery) | +0.139 ns (func setup into u_out.head_saturated) | run 013; runs 017 and 018 |
| Setup slack func, slow corner | +0.213 ns | +0.139 ns | run 018, slack |
| Hold slack func, fast corner | +0.074 ns | +0.075 ns | run 013; runs 017 and 018 |
| Setup slack shift, slow corner | +4.145 ns | +3.930 ns | run 013; runs 017 and 018 |
| Hold slack shift, fast corner | +0.074 ns | +0.075 ns | run 013; runs 017 and 018 |
| Power, typical corner | 188.5 mW | 187.1 mW | run 013; runs 017 and 018 |
| Static drop | 0.116% | 0.114% | run 013; runs 017 and 018 |
| Bench, gate simulation, coverage, mutants | pass | pass; 100% lines and branches; mutants above both bars; survivors: the SAT_COUNT full compare (caught by the saturation bench's negative test) and the lost reset of done_marks (proved unobservable) | runs 017 and 018; runs/016_eco_layout.rst |
| New cases on release 1.0's RTL | | each of the 6 bench runs with new cases and the saturation bench fail on a new item | make eco-bench-unchanged (doc/verification.rst, section 4) |
| Saturation count held at 0xFFFF | | pass on the RTL (18 s) and on the ECO's netlist (about an hour) | make eco-saturation-bench, eco-saturation-bench-netlist; runs/017_eco_signoff.rst |
| Equivalence, ECO netlist against patched RTL | | proved | runs 017 and 018, equiv and rtl; make eco-equiv |

## Release 1.0 record: targets and results

Figures are from run 013 (release 1.0, commit 5f5120f, clean checkout,
`make signoff-release` with the project's own checks), which equal run 012's
(commit 9c9c7bc, same layout), unless the row says otherwise. "run 012" in a
row stands for both runs. The ECO's own figures are in the section above; where version 2 differs from
a row (scan chains of up to 708 flops, power and drop), the ECO table and
doc/integration.rst, section 8, give it.

| Target (requirements) | Result | Source |
|---|---|---|
| Core clock 155 MHz at the slow corner (1.08 V, 125 C) | setup slack +0.175 ns at 6.45 ns, func; +4.145 ns shift | run 012, slack |
| Hold, 50 ps uncertainty | +0.074 ns worst (fast corner) | run 012, slack |
| clk_reg 50 MHz, scan shift 25 MHz | timed in the SDCs of both modes; no failing endpoint | run 012, sdc, slack |
| Uncertainty 3% setup, 50 ps hold; 5% OCV | held by the SDCs | run 012, sdc |
| Input stream 40%, output 50%, register port 45% | budgets from the mean clock arrival; port skew 0.084 ns | run 012, sdc, clocks; doc/timing.rst |
| Modes func and shift; full scan and clock gating | 16 chains (longest 691), 10,443 scan flops, clock gates per stage | run 012, make checks |
| Outline about 2:1, 66% utilization at RTL freeze | 1.99:1; 67.9% placed, 69.6% routed (cells over core less macros and halos) | run 012, check_floorplan, checks/timing |
| Cells about 1.9 mm2 as placed | 1.783 mm2 routed, 131,944 placed cells | run 012, placement |
| About 105,000 cells | 116,981 synthesized (112,699 without buffers and ties) | run 012, size |
| Macros about 0.07 mm2 each; about 3.9 mm2 in total | 0.0963 mm2 each (the kit's macro); die 4.144 mm2 | run 012, placement; doc/floorplan.rst |
| Edges: input west, output east, register port, clocks and scan south | held | run 012, make checks (targets), check_floorplan |
| Layers Metal1 to TopMetal1 | no TopMetal2 wire | run 012, routing |
| Static IR drop 3% per rail | 0.116% with feeds only at TopMetal2 crossings every 200 um; own estimate 0.139% (VDD), 0.122% (VSS) | run 012, ir; make ir-estimate (an estimate) |
| Throughput 309 Msample/s, 512-bin and 64-bin strips | 310.08 and 310.08 | run 012, bench |
| Bit-exact against the model | all 12 bench runs, RTL and both netlists | run 012, bench, gatesim; doc/verification.rst |
| Resets alone and together, every cycle of a transfer | each reset and both at the minimum length, in every clk_reg and clk_core cycle of an access, at 155/50, 25/50, 155/25 and 25/25 MHz: 5,904, 4,248, 9,342 and 4,032 cases pass | make reset-bench-rates |
| Coverage and mutants | 100% lines and branches; mutants 30 of 30 and 20 of 20; run 009's survivors caught or proved (runs/010_mutants.rst) | run 012, coverage, mutants; make slow-core-check, make mutant-proofs |
| DRC and LVS (no waiver) | 0 markers (kit's extra rules and density not run); LVS clean | run 012, drc, lvs |
| Equivalence | routed netlist proved equal to the synthesized netlist and to the RTL | run 012, equiv, rtl; tools/equiv.sh |
| RTL against the final netlist | passed inside the whole run (988 s); 2,219 of 35,126 points on random cycles | run 012, rtl |
| Power on the workload | 188.5 mW typical; 156.2 mW slow, 234.2 mW fast | run 012, power; run 011 power per corner (doc/integration.rst) |
| Global routing without overflow | 2 tracks at one gcell (was 23); detailed route clean | run 011 (runs/011_table_and_gaps.rst) |

