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

Release 2.0 (version 2, ID 0x415A4402) is the current signed-off release.
It is commit d60ea52, whose layout is that of commit 55f21fd. Run 022 signed
that layout off at both grades in the project's folder, and run 024 rebuilt
it from a clean checkout of d60ea52 with `make signoff-release`. Both runs
gave **SIGNOFF PASS** on `azdec` at 155 MHz and on `azdec_175mhz` at
175 MHz, with the project's own checks passing at both grades.

Release 2.1 is in progress. It adds spare cells for metal-only changes and
keeps the RTL, outline and pin map of release 2.0. The records of releases
1.0, 1.1 and 2.0 are in the [release history](doc/release_history.rst).

## Targets and results, release 2.0

Figures are from run 022 on the layout of commit 55f21fd, which release
commit d60ea52 rebuilds byte for byte (run 024), unless the row names
another run.

| Target | 155 MHz (`azdec`) | 175 MHz (`azdec_175mhz`) | Run (commit) |
|---|---|---|---|
| Core clock, slow corner | setup +0.834 ns at 6.45 ns | setup +0.129 ns at 5.714 ns | 022 (55f21fd) |
| Hold, 50 ps uncertainty | +0.052 ns (fast corner) | +0.052 ns (fast corner) | 022 (55f21fd) |
| Uncertainty 3% setup and 50 ps hold, 5% OCV, crossing bound of one core period | held by the SDCs (0.194 ns, 6.45 ns) | held by the SDCs (0.172 ns, 5.714 ns) | 022 (55f21fd) |
| `clk_reg` 50 MHz, scan shift 25 MHz | no failing endpoint | the same | 022 (55f21fd) |
| Port budgets (input 40%, output 50%, register port 45%) | from the mean clock arrival | the same, of 5.714 ns | 022 (55f21fd) |
| Full scan, clock gating | 16 chains (longest 693), 10,465 scan flops | the same layout | 022 (55f21fd) |
| Outline about 2:1, utilization | 1.99:1, 67.7% placed, 69.5% routed | the same layout | 021, 022 (55f21fd) |
| About 105,000 cells (ceiling 210,000) | 118,027 synthesized, 108,399 without buffers and ties | the same | 022 (55f21fd) |
| Edges and layers | held, no TopMetal2 wire | the same | 022 (55f21fd) |
| Static IR drop 3% per rail | 0.125% (own estimate 0.189% VDD, 0.133% VSS) | 0.141% (own estimate 0.213% VDD, 0.150% VSS) | 022 (55f21fd) |
| Throughput, 512-bin and 64-bin strips | 310.08 and 310.08 Msample/s (at least 309) | 350.02 and 350.02 Msample/s (at least 349) | 022 (55f21fd) |
| Bit-exact against the model | 12 bench runs on the RTL and both netlists, saturation bench on the RTL and the final netlist | the same at 5.714 ns | 022 (55f21fd), 024 (d60ea52) |
| Resets in every cycle of an access | 5,904, 4,248, 9,342 and 4,032 cases at 155/50, 25/50, 155/25 and 25/25 MHz | 6,498 and 10,386 cases at 175/50 and 175/25 MHz | `make reset-bench-rates` |
| Coverage and mutants | 100% lines and branches, mutants 93.3% (all) and 100% (control), the one survivor proved unobservable (run 017) | the same RTL | 022 (55f21fd) |
| DRC and LVS | 0 markers, LVS clean, 0 markers with the kit's extra rules | the same layout | 022, 023 (55f21fd) |
| Equivalence with the RTL | synthesized netlist proved (run 022), final netlist proved in CI | the same | 022 (55f21fd), 026 (dd8b33f) |
| Power on the workload, typical corner | 192.1 mW | 213.0 mW | 022 (55f21fd) |
| Global routing | 24 tracks over the adjusted capacity on 23 gcell edges, none short of free tracks, detailed route clean | the same layout | 021 (55f21fd) |

## Open items

- 175 MHz closes with the slew ECO on the routed database and a setup
  margin of 0.35 ns before routing (run 021). The global route leaves
  24 tracks over the adjusted capacity at the gaps and east end of the
  south inner macro row, where lane 1's filter crosses it. None is short of
  free tracks, and the detailed route is clean.
- The SRAM clock leads are 0.95 to 1.76 ns at the slow corner, above the
  specification's 0.64 ns, because the tree nets with the right arrival are
  often full under the fanout limit. The SRAM inputs keep their setup (the
  sign-off's slack check at 175 MHz passes), but with less in hand than a
  lead near 0.75 ns would leave.
- The saturation bench on the final netlist takes about an hour and runs
  only at a release (`make signoff-release`), not in CI or `make signoff`.
  When the sign-off draws the SAT_COUNT full-compare mutant (run 018, not
  drawn in run 022), it survives the twelve bench runs. The saturation
  bench catches it in its negative test, but an extra bench does not count
  at a release.
- The kit's density rules were not run. The SRAMs are black boxes in DRC and
  LVS.
- The reset bench takes periods in steps of 50 ps, so the 175 MHz pairs run
  at 5.70 ns (175.4 MHz), not 5.714 ns. It runs the six pairs of clock rates
  of the specification's table, not the rates between them.
- Compare points of the RTL comparison in the deramp multiplier products
  rest on random cycles. The equivalence checker's proof covers the whole
  netlist (`make ci`, ci-equiv).
- The IR figures treat the chip's TopMetal2 stripes as ideal supplies, and
  the chip grid's own drop comes on top (doc/ir_feeds.rst).
- The project's timing check covers the slow and fast corners, which the
  flow extracts. The typical corner's figures come from the sign-off and the
  timing summary (doc/timing.rst, sections 8 and 9).
- `LANES = 1` is stated in the specification and not implemented.
  Elaboration stops for any value but 2.
- The tree-wide duplicate listing shows repeated wiring of the two lanes
  and repeated clock-gate blocks in the RTL, left as they are. The proof
  wrapper of the lost-reset mutant (checks/mutant_proofs/azdec_psum_tail.v)
  repeats the top level's wiring of the partial sums, reramp and output
  stage, and the reset bench repeats the top-level bench's instance and SRAM
  model wiring. The ECO and finish stages (flow/eco.tcl, flow/finish.tcl)
  repeat the lines with which the other stages read the views and the
  database. Against commit 22d8c68 the listing shows, besides these, only
  ECO 1's folded code (kept as release 1.1 signed it off), the locked
  benches and the generated pin map.

## Building and testing

The project needs the IHP SG13G2 kit in `$PDK_ROOT`, the OpenROAD flow
scripts' IHP platform in `$FLOW_HOME`, the tools named in
[tools/README.rst](tools/README.rst), Python 3, and the machine's sign-off
command `signoff`, which is the project's sign-off. Only its verdict
SIGNOFF PASS counts as signed off. The main commands are listed below.

| Command | What it does |
|---|---|
| `make ci` | the test command, which `.ci/run` calls: model tests, case check, bench, coverage and mutants at 155 MHz, the bench at 175 MHz, the saturation bench and its negative tests, the reset bench at six pairs of rates, the ECO stage's plain stop, the flow through detailed routing, the early sign-off of both grades on the placed layout, floorplan, scan and channel targets, the routed-layout checks of both grades, router markers, equivalence, and the views with their checks; ends with `ci: N passed, N failed` |
| `make route gds` | synthesis, floorplan, scan, grid, placement, clock tree, routing, the slew ECO and GDS in build/flow/ |
| `make signoff` | the whole sign-off at 155 MHz (`signoff/azdec.toml`) and 175 MHz (`signoff/azdec_175mhz.toml`) on one layout, each followed by the project's own checks and drop estimate |
| `make signoff-release` | the same under the release bars, with the saturation bench on the final netlist |
| `make views`, `make check-views check-views-test` | the hand-off views in build/flow/views/ and their checks against the layout |
| `make power-corners` | the sign-off's power check at each grade and corner, and one table |
| `signoff run signoff/azdec_extra_drc.toml --only drc --out build/extra_drc` | the kit's extra DRC rules (about an hour on one core) |
| `make reset-bench`, `make reset-bench-rates` | the reset bench at 155/50 MHz and at six pairs of clock rates |
| `make saturation-bench`, `saturation-bench-test`, `saturation-bench-netlist` | the hold of SAT_COUNT at 0xFFFF on the RTL, its negative tests, and on the final netlist |
| `make mutant-proofs`, `make slow-core-check` | the proofs and the run that settle run 009's mutant survivors |
| `make channel-density`, `make check-timing` | placed channel density; slack, clock latency, skew and SRAM lead at the slow and fast corners |
| `make eco` | the ECO stage on the routed database; stops with a plain message while eco/ holds no patch |

`make` restarts from the first stage whose inputs changed in content.
`.ci/run` takes about 40 minutes (2,367 s from a clean clone of dd8b33f,
run 026), and `make signoff-release` about 54 minutes (run 024).

## Documents

The project's documents are listed below.

| Document | Contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | ports, clocks, resets, bit-exact formats, line and burst rules; section 9: the two grades |
| [doc/interface.rst](doc/interface.rst) | register map, status bits and the outcome of accesses that meet |
| [doc/floorplan.rst](doc/floorplan.rst) | outline, macro strips, pins, clocking, scan and power grid |
| [doc/timing.rst](doc/timing.rst) | slack per mode and corner, clocks, port budgets, exceptions; section 7: both grades |
| [doc/integration.rst](doc/integration.rst) | outline, pin map, supplies, power, clocks and resets, scan, views; section 9: grades |
| [doc/ir_feeds.rst](doc/ir_feeds.rst) | TopMetal2 feeds that the chip must give, and the drop with them |
| [doc/verification.rst](doc/verification.rst) | each bench run and its result on the RTL and both netlists |
| [doc/design_review.rst](doc/design_review.rst) | faults found in the plans, their fixes and covering runs |
| [doc/release_history.rst](doc/release_history.rst) | each release's commit, runs, figures and changes |
| [runs/](runs/) | table of runs (runs.csv) and a record of each run that decided something |
| [tools/README.rst](tools/README.rst) | the tools of the flow, their versions and which step each runs |
