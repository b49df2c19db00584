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

![routed layout of release 2.1 (commit 9be84c0, run 030)](runs/layout.png)

## Status

**Release 2.2** (version 3, ID 0x415A4403) is release 2.1's base layers
with one change of function made in metal only: SHORT_COUNT at 0x07
(doc/interface.rst, 3.8; specification, section 11). The change is the
patches in eco/ on a copy of release 2.1's sources and the ECO stage on
release 2.1's routed database (`make eco-route-all`), which maps the
counter by hand onto spare cells in four two-bit slices, takes 8 spare
flops and 86 spare gates, adds, removes, resizes and moves no cell, and
reroutes 168 nets with every other wire held. Run 036 signed it off in the
project's folder with **SIGNOFF PASS** on `azdec_eco2` at 155 MHz and on
`azdec_eco2_175mhz` at 175 MHz (30 checks each), and the project's own
checks passed at both grades. CI passed with the ECO lane (run 037), and
the views, timing summary and power of release 2.2 are in run 039. The
release run from a clean checkout (run 038) is not finished yet; until it
is, release 2.1 below stays the released layout.

**Release 2.1** (version 2, ID 0x415A4402) is commit 9be84c0. It keeps
release 2.0's RTL, function, benches, outline and pin map, and adds 61
clusters of spare cells (2,440 cells) for later changes of function in
metal only, and a decap fill (specification, section 10). Run 030 signed
its layout off in the project's folder with **SIGNOFF PASS** on `azdec` at
155 MHz and on `azdec_175mhz` at 175 MHz, and the project's own checks
passed at both grades. The release run of a clean checkout of 9be84c0 (run 031,
`make signoff-release`, runs/031_release.rst) rebuilt the same layout (DEF
md5 ab1905cf..., the start database of the next change) and gave
**SIGNOFF PASS** on both configurations at the release bars (30 checks
each, the record among them); the own checks passed at both grades, and
the saturation bench passed on the final netlist. CI passed from a clean
clone of ecfa7d4 (release 2.1's code with CI's step order fixed and
records) with an empty HOME (run 033). 175 MHz is met with the spares, so no
fall-back to 155 MHz was needed. signoff/ has no pending row, and no limit
was found to misstate the requirements.

**Release 2.0** is commit d60ea52; a clean checkout still builds its layout
byte for byte (DEF md5 bcfa6da2..., run 027). Releases 1.0 and 1.1 build
from commit 0909fce. Their records are in the
[release history](doc/release_history.rst).

## Targets and results, release 2.1

Figures are from run 030 on the layout of commit 0ae8994, which release
commit 9be84c0 builds, unless the row names another run.

| Target | 155 MHz (`azdec`) | 175 MHz (`azdec_175mhz`) | Run |
|---|---|---|---|
| Core clock, slow corner | setup +0.711 ns at 6.45 ns | setup +0.143 ns at 5.714 ns | 030 |
| Hold, 50 ps uncertainty | +0.049 ns (fast corner) | +0.049 ns (fast corner) | 030 |
| Uncertainty 3% setup and 50 ps hold, 5% OCV, crossing bound of one core period | held by the SDCs (0.194 ns, 6.45 ns) | held by the SDCs (0.172 ns, 5.714 ns) | 030 |
| `clk_reg` 50 MHz, scan shift 25 MHz | no failing endpoint (shift setup +3.485 ns) | the same | 030 |
| Port budgets (input 40%, output 50%, register port 45%) | from the mean clock arrival | the same, of 5.714 ns | 030 |
| Full scan, clock gating | 16 chains (longest 701), 10,587 scan flops, 122 of them spare | the same layout | 030 |
| Outline about 2:1, utilization | 1.99:1, 68.5% placed, 70.3% routed (fill and decap aside) | the same layout | 029 |
| About 105,000 cells (ceiling 210,000) | 118,027 synthesized, 108,399 without buffers and ties; 2,440 spare cells in the layout | the same | 030 |
| Edges and layers | held, no TopMetal2 wire | the same | 030 |
| Static IR drop 3% per rail | 0.169% (own estimate 0.152% VDD, 0.147% VSS) | 0.191% (own estimate 0.170% VDD, 0.165% VSS) | 030 |
| Throughput, 512-bin and 64-bin strips | 310.08 and 310.08 Msample/s (at least 309) | 350.02 and 350.02 Msample/s (at least 349) | 030 |
| Bit-exact against the model | 12 bench runs on the RTL and both netlists; saturation bench on the RTL and the final netlist | the same at 5.714 ns | 030, 031 (9be84c0) |
| Resets in every cycle of an access | 5,904, 4,248, 9,342 and 4,032 cases at 155/50, 25/50, 155/25 and 25/25 MHz | 6,498 and 10,386 cases at 175/50 and 175/25 MHz (5.70 ns) | 033 (ecfa7d4) |
| Coverage and mutants | 100% lines and branches, mutants 93.3% (all) and 100% (control) | the same RTL | 030 |
| DRC and LVS | 0 markers, LVS clean; 0 markers with the kit's extra rules | the same layout | 030, 032 |
| Equivalence with the RTL | `equiv` and `rtl` pass with the spares in the netlist; final netlist proved by the equivalence checker | the same | 030, 033 (ecfa7d4) |
| Power on the workload, typical corner | 193.7 mW | 214.8 mW | 030 |
| Global routing | 20 tracks over the adjusted capacity, none short of free tracks; detailed route clean | the same layout | 029 |

The spare set and its checks are listed below (floorplan check on the
routed layout, run 030).

| Item | Plan | Release 2.1 |
|---|---|---|
| Clusters, cells | 61 of 40 cells (2 flops, 27 gates, 2 diodes, 9 ties) | 61, 2,440 |
| Greatest distance from a site to a cluster | 250 um (350 um at the south channel's east end) | 230.1 um (261.0 um at the east end) |
| `u_regs` zone, `u_out` zone (within 300 um) | 12 flops and 120 gates each | 16 and 216, 14 and 189 |
| Wiring and `dont_touch` | by kind (specification, 10.3) | no fault; 2,318 of 2,318 gates, ties and diodes `dont_touch`, no spare flop |

## Release 2.1 against release 2.0

Release 2.0's figures are from runs 022 and 027, release 2.1's from runs
029 and 030.

| Figure | Release 2.0 | Release 2.1 |
|---|---|---|
| Cells in the layout (fill aside), spares | 132,428, none | 134,714, 2,440 spare cells in 61 clusters |
| Scan flops, longest chain | 10,465, 693 | 10,587 (122 spare), 701 |
| Placed utilization | 67.7% | 68.5% |
| Channel density, south / north / centre band | 66.9% / 69.6% / 66.4% | 67.1% / 68.8% / 68.9% |
| Global route over the adjusted capacity | 24 tracks | 20 tracks |
| Setup, 155 MHz / 175 MHz, slow corner | +0.834 / +0.129 ns | +0.711 / +0.143 ns |
| Hold, fast corner | +0.052 ns | +0.049 ns |
| SRAM clock lead, slow / fast corner | 0.954 to 1.760 / 0.358 to 0.720 ns | 0.796 to 1.284 / 0.307 to 0.538 ns |
| Power, typical corner, 155 / 175 MHz | 192.1 / 213.0 mW | 193.7 / 214.8 mW |
| Static drop, 155 / 175 MHz | 0.125% / 0.141% | 0.169% / 0.191% |
| Fill | plain fill | decap where it fits (32,000 cells, 21 uW of leakage) |

## Open items

- Release 2.2 (ECO 2) is open until its sign-off and release run pass:
  the whole sign-off of `azdec_eco2` and `azdec_eco2_175mhz`, the own checks
  and the saturation bench on the ECO layout, the views and power of
  release 2.2 and CI with the ECO lane have not run on the final layout
  (run 035 is the stage's own timing).
- The zones around `u_regs` and `u_out` are sized from the scan stage's
  rough placement. `u_regs` then moved about 143 um, so both zones hold
  more clusters than the 6 planned, and the extra clusters of `u_regs`
  stand 100 to 220 um west of its final mean place. The sites at the south
  channel's east end are up to 261.0 um from a cluster, inside their bound
  of 350 um but over the general 250 um.
- The spare set has no delay cell, clock gate or set flop, only two spare
  flops on `clk_reg`, and a metal-only change cannot raise the ID version
  without an address decode from spare gates (specification, 10.5).
- The SRAM clock leads are 0.80 to 1.28 ns at the slow corner, inside the
  window of 0.64 to 2.15 ns but above the tree stage's aim of 0.75 ns,
  because tree nets with the right arrival are often full.
- The global route leaves 20 tracks over the adjusted capacity at the
  bottom edge of the south inner macro row (139% at 2,002, 374 um); none is
  short of free tracks, and the detailed route is clean.
- The saturation bench on the final netlist runs only at a release, not in
  CI or `make signoff`. When the sign-off draws the SAT_COUNT full-compare
  mutant (run 018), it survives the twelve bench runs.
- The kit's density rules were not run. The SRAMs are black boxes in DRC and
  LVS.
- The reset bench takes periods in steps of 50 ps, so the 175 MHz pairs run
  at 5.70 ns (175.4 MHz), not 5.714 ns.
- 2,309 of 35,192 compare points of the RTL comparison (the deramp
  multiplier products) rest on random cycles. The equivalence checker's
  proof covers the whole netlist in CI.
- The IR figures treat the chip's TopMetal2 stripes as ideal supplies. The
  sign-off's drop rose by 0.04 to 0.05 points against release 2.0 while
  the own estimate fell; both are far under 3%.
- Power at the slow and fast corners was not run again for release 2.1;
  the integration notes give release 2.0's (run 022).
- The timing check covers the slow and fast corners; the typical corner's
  figures come from the sign-off and the timing summary (doc/timing.rst,
  sections 8 and 9).
- `LANES = 1` is stated in the specification and not implemented.
- The tree-wide duplicate listing shows repeated wiring of the two lanes,
  repeated clock-gate blocks, the proof wrapper and reset bench wiring, and
  the opening lines of the stages, left as they are; release 2.1's changes
  add no repeated block (`duplicates --change` against 574091b).

## Building and testing

The project needs the IHP SG13G2 kit in `$PDK_ROOT`, the OpenROAD flow
scripts' IHP platform in `$FLOW_HOME`, the tools named in
[tools/README.rst](tools/README.rst), Python 3, and the machine's sign-off
command `signoff`, which is the project's sign-off. Only its verdict
SIGNOFF PASS counts as signed off. The main commands are listed below.

| Command | What it does |
|---|---|
| `make ci` | the test command, which `.ci/run` calls. Two lanes run side by side: on the RTL the model tests, case check, bench, coverage and mutants at 155 MHz, the bench at 175 MHz, the saturation bench and its negative tests, the reset bench at six pairs of rates and ECO 2's benches on the patched copy; on the layout the flow through detailed routing, the early sign-off of both grades on the placed layout, the floorplan, scan, spare and channel targets on the placed and routed layout with the spare search, the routed-layout checks of both grades, router markers, equivalence, and the views with their checks. Ends with each step's verdict and time and `ci: N passed, N failed` |
| `make route gds` | synthesis, floorplan, scan with the spare cells, grid, placement, clock tree, routing, the slew ECO, decap fill and GDS in build/flow/ |
| `make signoff` | the whole sign-off at 155 MHz (`signoff/azdec.toml`) and 175 MHz (`signoff/azdec_175mhz.toml`) on one layout, each followed by the project's own checks and drop estimate |
| `make signoff-release` | the same under the release bars, with the saturation bench on the final netlist |
| `make views`, `make check-views check-views-test` | the hand-off views in build/flow/views/, the spare list among them, and their checks against the layout |
| `make power-corners` | the sign-off's power check at each grade and corner, and one table |
| `signoff run signoff/azdec_extra_drc.toml --only drc --out build/extra_drc` | the kit's extra DRC rules (about an hour on one core) |
| `make reset-bench`, `make reset-bench-rates` | the reset bench at 155/50 MHz and at six pairs of clock rates |
| `make saturation-bench`, `saturation-bench-test`, `saturation-bench-netlist` | the hold of SAT_COUNT at 0xFFFF on the RTL, its negative tests, and on the final netlist |
| `make mutant-proofs`, `make slow-core-check` | the proofs and the run that settle run 009's mutant survivors |
| `make check`, `make check-final`, `make check-floorplan-test` | floorplan, scan and spare-set targets on the placed and the routed layout, and the check's negative tests |
| `make spare-find-test` | the ECO stage's search for a free spare of every master, on the routed layout |
| `make channel-density`, `make check-timing` | placed channel density; slack, clock latency, skew and SRAM lead window at the slow and fast corners |
| `make timing-summary` | worst slacks of the three modes at three corners with the hand-off SDCs |
| `make decap-trial DECAP_SOURCE_DIR=FOLDER` | a routed folder finished with the decap fill and the sign-off's DRC on it alone (run 028) |
| `make eco-src`, `make eco-bench*` | ECO 2's patched copy of the sources and its benches with their negative tests (eco/bench.mk) |
| `make eco-route-all` | ECO 2's metal-only stage on release 2.1's routed database and its GDS in build/eco/ (not yet closed, run 034) |

`make` restarts from the first stage whose inputs changed in content.
`.ci/run` took 1,399 s from a clean clone of ecfa7d4 (run 033, two lanes
side by side; 2,367 s in a row in run 026), and `make signoff-release`
4,519 s with other runs beside it (run 031).

## Documents

The project's documents are listed below.

| Document | Contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | ports, clocks, resets, bit-exact formats, line and burst rules; section 9: the two grades and the SRAM lead window; section 10: the spare cells |
| [doc/interface.rst](doc/interface.rst) | register map, status bits and the outcome of accesses that meet |
| [doc/floorplan.rst](doc/floorplan.rst) | outline, macro strips, pins, clocking, scan and power grid; section 8: spare clusters and fill |
| [doc/timing.rst](doc/timing.rst) | slack per mode and corner, clocks, port budgets, exceptions; sections 8 and 9: both grades of releases 2.0 and 2.1 |
| [doc/integration.rst](doc/integration.rst) | outline, pin map, supplies, power, clocks and resets, scan, views; section 9: grades; section 10: spare cells and metal-only changes |
| [doc/ir_feeds.rst](doc/ir_feeds.rst) | TopMetal2 feeds that the chip must give, and the drop with them |
| [doc/verification.rst](doc/verification.rst) | each bench run and its result on the RTL and both netlists |
| [doc/design_review.rst](doc/design_review.rst) | faults found in the plans, their fixes and covering runs |
| [doc/release_history.rst](doc/release_history.rst) | each release's commit, runs, figures and changes |
| [runs/](runs/) | table of runs (runs.csv) and a record of each run that decided something |
| [tools/README.rst](tools/README.rst) | the tools of the flow, their versions and which step each runs |
