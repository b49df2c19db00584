# azdec: azimuth deramp decimator

`azdec` is a flat hard macro in IHP SG13G2 for the onboard processor of a
spaceborne TOPS SAR. It takes range-compressed azimuth lines of 64 to 512
bins, two bins per cycle, removes each bin's azimuth chirp, filters every
bin across lines with a 16-tap polyphase filter that decimates by four,
restores the chirp at the output line's time and sends one line out for
every four in. The partial sums live in twelve 256x32 two-port SRAMs
(RM_IHPSG13_2P_256x32_c2_bm_bist). `LANES = 2`. One layout is signed off at
two grades: 155 MHz under the requirements' limits (`azdec`) and 175 MHz
(`azdec_175mhz`). Release 2.2 is a metal-only change of that layout
(`azdec_eco2`, `azdec_eco2_175mhz`), and release 2.3 a metal-only change
of release 2.2's (`azdec_eco3`, `azdec_eco3_175mhz`), each at the same
grades.

![routed layout of release 2.1 (commit 9be84c0, run 030)](runs/layout.png)

![ECO 3 between the register port's pins and cluster 20: new nets in green, spare clusters in yellow (runs/eco3_change.png, made by make eco3-image from run 048's layout)](runs/eco3_change.png)

![ECO 2 over the u_regs zone: new nets in green, spare clusters in yellow, the two long nets to the address taps by the register port at the bottom left (runs/eco2_change.png, made by make eco-image from run 036's layout)](runs/eco2_change.png)

## Status

**Release 2.3** (version 3, ID 0x415A4403) is commit 84e7271: release 2.2's
base layers with the register port's reset structure of the specification, section
3.2, made in metal only (ECO 3, specification section 12). In releases 2.1
and 2.2 each reset pin cleared the other domain's end of the handshake
between that domain's clock edges, so `rst_core_n` alone could cut
`reg_ack` and `reg_rdata` and `rst_reg_n` alone could half-write a
register; the lock's changed reset bench and the port check fail on that
port (`make reset-bench-frozen`). Now each end is cleared at once by its
own pin and by the other only through a two-flop synchronizer on its own
clock, the toggles and held read data only while both ends are held, and
the held request stays frozen in a front end reset. The change is patch
eco/0007 on ECO 2's patched copy and the ECO stage on release 2.2's routed
database (`make eco3-route-all`, run 048): 7 spares, no cell added,
removed, resized or moved, 29 nets rerouted, only Metal1 to Metal5 and
Via1 to Via4 changed against release 2.2. One `make signoff-release` on a
clean checkout of 84e7271 beside the locked limits (run 051,
runs/051_release.rst, exit 0 after 4,882 s) rebuilt releases 2.1, 2.2 and
2.3 byte for byte and gave **SIGNOFF PASS** at the release bars on
`azdec_eco3` and `azdec_eco3_175mhz`, 31 checks each with the record of
run 049. The own checks passed at both grades, and the saturation bench
passed on the final netlist. The reset bench passes at the six pairs of
rates of the specification on the mended port. CI passed from a clean
clone with an empty HOME on 84e7271 in 1,533 s (run 050) and on 0d38a43,
with the records, in 1,268 s (run 052). signoff/ has no
pending row, and no limit was found to misstate the requirements.

**Release 2.2** (version 3, ID 0x415A4403) is commit 552bb40, with the
register port of the frozen RTL: release 2.1's base layers with one change
of function made in metal only, SHORT_COUNT at 0x07 (doc/interface.rst, 3.8; specification, section 11).
The change is the patches in eco/ on a copy of release 2.1's sources and
the ECO stage on release 2.1's routed database (`make eco-route-all`),
which maps the counter by hand onto spare cells in four two-bit slices,
takes 8 spare flops and 86 spare gates, adds, removes, resizes and moves
no cell, and reroutes 168 nets with every other wire held; only Metal1 to
Metal5 and Via1 to Via4 change. 175 MHz is met, so no fall-back to
155 MHz was needed. One `make signoff-release` on a clean checkout of
552bb40 beside the locked limits (run 045, runs/045_release.rst, exit 0
after 7,085 s) rebuilt release 2.1's layout and the ECO's byte for byte
and gave **SIGNOFF PASS** at the release bars on all four configurations:
`azdec` and `azdec_175mhz` (the start database, 30 checks each) and
`azdec_eco2` and `azdec_eco2_175mhz` (31 checks each, the record among
them). The own checks passed at both grades on both layouts, and the
saturation bench passed on both final netlists. Commit 114d640, which
run 038 signed off with three of its sign-offs finished outside the
release command, builds the same layouts; the commits since fix the
release command (a stamp race, a check folder made too late, a disk
check; runs 038, 041 and 043). The kit's extra DRC rules found no marker
on release 2.2's GDS (run 044); its density rules fail without the chip's
metal fill (run 047, open items). CI passed from a clean clone of 2949574
with an empty HOME in 1,260 s (run 046; run 042 on a7513f5 before it).
signoff/ has no pending row, and no limit was found to misstate the
requirements.

**Release 2.1** (version 2, ID 0x415A4402) is commit 9be84c0, signed off
at both grades in runs 030 and 031 with 61 clusters of spare cells and a
decap fill; its routed database (DEF md5 ab1905cf...) is release 2.2's
start, and a clean checkout still builds it byte for byte (runs 042 and
045). Its record and target table are in the
[release history](doc/release_history.rst), section 4.

**Release 2.0** is commit d60ea52; a clean checkout still builds its layout
byte for byte (DEF md5 bcfa6da2..., run 027). Releases 1.0 and 1.1 build
from commit 0909fce. Their records are in the
[release history](doc/release_history.rst).

## Release 2.3 against release 2.2

Release 2.3's figures are from run 049 (the sign-off of run 048's layout,
DEF md5 967dca9a...), which the release run 051 found again, unless the row
names another run; release 2.2's are from runs 036 and 045. Both grades are one layout, so the rows with one value
hold for both.

| Figure | Release 2.2 | Release 2.3, 155 MHz (`azdec_eco3`) | Release 2.3, 175 MHz (`azdec_eco3_175mhz`) |
|---|---|---|---|
| Function | version 3, ID 0x415A4403 | the same registers and ID; the register port's resets of specification 3.2 | the same |
| Reset bench of the lock, six pairs of rates | fails (`make reset-bench-frozen`) | 6 of 6 pass, 40,410 cases (run 048) | the same RTL |
| Port check, six pairs of rates | fails | 6 of 6 pass, 400 resets each (run 048) | the same RTL |
| Spares taken by master | 94 | 7 more: nor2 1, mux2 1, inv_2 5, in clusters 20 and 01 (run 048) | the same |
| Cells added, removed, resized, moved | 0, 0, 0, 0 against release 2.1 | 0, 0, 0, 0 against release 2.2 (sign-off `frozen` and goals) | the same |
| Nets rerouted | 168 | 29, all touched by the edit (goal: at most 29) | the same |
| Masks changed | Metal1 to Metal5, Via1 to Via4 | Metal1 to Metal5, Via1 to Via4 against release 2.2 (own GDS comparison) | the same |
| Setup, slow corner | +0.710 ns (155), +0.143 ns (175) | +0.710 ns at 6.45 ns | +0.143 ns at 5.714 ns |
| Hold, fast corner | +0.049 ns | +0.049 ns | +0.049 ns |
| Worst setup at `rdata_q`, ECO stage's own timing at 175 MHz | +0.285 ns | +0.273 ns (run 048) | the same |
| Power, typical corner | 192.9 mW (155), 213.9 mW (175) | 192.9 mW | 213.9 mW |
| Static drop, 3% limit | 0.169% (155), 0.191% (175) | 0.169% | 0.191% |
| Throughput, 512-bin strips | 310.08 / 350.02 Msample/s | 310.08 Msample/s | 350.02 Msample/s |
| Coverage and mutants | 100%, 100% and 100% | 100% lines and branches, mutants 100% | 100%, 100%, mutants 96.7% (100% of control mutants) |
| Equivalence with the RTL | pass | `equiv` and `rtl` pass; the project's proof passes (runs 048, 049) | the same |
| Crossings | pass | pass; the new clear into the other domain is listed with its reason and not verified by the check | the same |
| DRC and LVS | 0 markers, clean | 0 markers, clean; the kit's extra rules not run | the same layout |
| Saturation bench, final netlist | pass (run 045) | pass in 3,944 s (run 051) | the same netlist |
| Views and their checks | pass; abstract equal to release 2.1's | pass; abstract equal to release 2.1's, 251 pins; spare list marks 101 taken (`make eco3-views`, run 049) | the same |

## Release 2.2 against release 2.1

Release 2.2's figures are from run 036 (commit 2c6c8bd's layout, which every
later commit builds byte for byte, DEF md5 88c04c59...) unless the row names
another run; release 2.1's are from runs 030 and 031. Both grades are one
layout, so the rows with one value hold for both.

| Figure | Release 2.1 | Release 2.2, 155 MHz (`azdec_eco2`) | Release 2.2, 175 MHz (`azdec_eco2_175mhz`) |
|---|---|---|---|
| Function | version 2, ID 0x415A4402 | version 3, ID 0x415A4403, SHORT_COUNT at 0x07 | the same |
| Spares taken by master | none of 2,440 | 94: sdfrbpq_1 8, nor2 19, inv_2 14, nand2 13, nand3 9, mux2 9, buf_4 8, xor2 7, o21ai 7 (run 035) | the same |
| Cells added, removed, resized, moved | -- | 0, 0, 0, 0 (sign-off `frozen` and goals) | the same |
| Nets rerouted | -- | 168: 164 touched, 4 held nets released (goal: at most 168) | the same |
| Masks changed | -- | Metal1 to Metal5, Via1 to Via4; base layers, TopVia1 and TopMetal1 unchanged | the same |
| Setup, slow corner | +0.711 ns (155), +0.143 ns (175) | +0.710 ns at 6.45 ns | +0.143 ns at 5.714 ns |
| Hold, fast corner | +0.049 ns | +0.049 ns | +0.049 ns |
| Worst setup at `rdata_q[7:0]` | +0.340 ns at 175 MHz (ECO stage's own timing, run 034) | +1.094 ns | +0.358 ns (own timing +0.285 ns, run 035) |
| SHORT_COUNT flops, setup / hold | -- | +1.431 / +0.314 ns | +0.717 / +0.314 ns |
| Power, typical corner | 193.7 mW (155), 214.8 mW (175) | 192.9 mW | 213.9 mW |
| Power, slow and fast corner | not run | 160.0, 239.1 mW (run 039) | 177.4, 265.1 mW (run 039) |
| Static drop, 3% limit | 0.169% (155), 0.191% (175) | 0.169% | 0.191% |
| Throughput, 512-bin strips | 310.08 / 350.02 Msample/s | 310.08 Msample/s | 350.02 Msample/s |
| Coverage and mutants | 100% lines and branches, 93.3% and 100% | 100%, 100% and 100% (patched RTL) | the same RTL |
| Equivalence with the RTL | `equiv` and `rtl` pass; proved in CI | `equiv` and `rtl` pass; proved in CI with the spare flops named (runs 036, 037, 040) | the same |
| DRC and LVS | 0 markers, clean; the kit's extra rules 0 markers (run 032) | 0 markers, clean; the kit's extra rules 0 markers (run 044) | the same layout |
| Saturation bench, final netlist | pass (run 031) | pass in 3,078 s (run 045) | the same netlist |
| Views and their checks | pass | pass; abstract equal to release 2.1's pin by pin; spare list marks 94 taken (run 039) | the same |

The stage's attempts toward 175 MHz are in runs 034 (four, -3.044 to
-0.457 ns by its own timing) and 035 (three, the last +0.285 ns). The
spare set after the change is listed below (floorplan check on the ECO's
layout, run 036).

| Item | Release 2.1 | Release 2.2 |
|---|---|---|
| Clusters, cells | 61, 2,440 | 61, 2,440 |
| Taken spares | none | 94 in clusters 47, 39, 55, 54 (slices), 57, 56 (decodes, read path), 40 and 20 (address taps) |
| `u_regs` zone (clusters 39 40 41 48 54 55 56 57), free flops and gates | 16 and 216 | 10 and 145 (cluster 47, with two of the flops, stands outside the zone) |
| Wiring and `dont_touch` | by kind (specification, 10.3) | free spares by kind, taken ones as the ECO stage lists them; no fault |

## Open items

- Release 2.3 reads the same ID as release 2.2 (0x415A4403), so software
  cannot tell the mended register port from the frozen one; a chip must
  keep its own record of the release.
- The reset bench alone misses three of the eight faults that its negative
  test plants in the mended port (a core end that `rst_reg_n` never clears,
  and the toggles and held read data cleared by either end alone or by the
  front end alone); the synchronizers' latency hides them from its master
  in zero delay. The port check (`tb/azdec_reg_port_reset_tb.sv`) catches
  all three, among them the one survivor of the sign-off's mutant run at
  175 MHz (run 049). Neither runs on the final netlist.
- ECO 3's clear of the toggles and the held read data from each end's
  reset synchronizer into the other domain is listed as a crossing of
  scheme `other`, which the sign-off takes on its reason without verifying
  its structure.
- Under a core reset, an acknowledge that is set at the `clk_reg` edge at
  which the front end's reset takes effect is cleared again as soon as
  that reset reaches it, so `reg_ack` can pulse just after that edge for
  the delay of the front end's reset tree (a pulse of zero width in
  simulation of the mended port). A master that samples `reg_ack` on
  `clk_reg` never sees it.
- ECO 2's patched copy has the frozen register port, so the reset bench of
  the lock no longer runs on it; CI runs the reset bench, its SHORT_COUNT
  faults and the port check on ECO 3's copy instead.
- ECO 2's weaknesses: a clearing write in the exact cycle of a short-line
  event is driven only by the saturation bench, and the bench's bounds on
  the count assume the input buffer's depth of two (doc/verification.rst,
  section 6).
- ECO 2 costs the read data register's deep paths 0.055 ns at 175 MHz by
  the stage's own timing (+0.340 to +0.285 ns), because its decodes tap
  their address nets; the sign-off reads +0.358 ns.
- The project's equivalence proof of the ECO netlist pairs the counter's
  spare flops with the RTL's registers by names taken from the stage's
  list; without them it gives no answer, and a proof from the resets ran
  out of its budget (run 036). The sign-off's checks pass without a map.
- The ECO stage needs release 2.1's DEF byte for byte (md5 ab1905cf...),
  so a change of a tool's version that moves one wire stops it.
- The zones around `u_regs` and `u_out` are sized from the scan stage's
  rough placement. `u_regs` then moved about 143 um, so both zones hold
  more clusters than the 6 planned, and the extra clusters of `u_regs`
  stand 100 to 220 um west of its final mean place. The sites at the south
  channel's east end are up to 261.0 um from a cluster, inside their bound
  of 350 um but over the general 250 um.
- The spare set has no delay cell, clock gate or set flop and only two spare
  flops on `clk_reg` (specification, 10.5). ECO 2 raised the version by
  moving one overlay pin; another version step needs an ID decode from
  spare gates.
- The SRAM clock leads are 0.80 to 1.28 ns at the slow corner, inside the
  window of 0.64 to 2.15 ns but above the tree stage's aim of 0.75 ns,
  because tree nets with the right arrival are often full.
- The global route leaves 20 tracks over the adjusted capacity at the
  bottom edge of the south inner macro row (139% at 2,002, 374 um); none is
  short of free tracks, and the detailed route is clean.
- The saturation bench on the final netlist runs only at a release, not in
  CI or `make signoff`. When the sign-off draws the SAT_COUNT full-compare
  mutant (run 018), it survives the twelve bench runs.
- The macro has no metal fill, so the kit's density rules fail on release
  2.2's GDS (run 047, 11 minimum rules): Metal1 to Metal5 hold 33.9, 19.3,
  23.8, 18.9 and 11.6% against a minimum of 35%, TopMetal1 13.4% against
  25%, and TopMetal2, the chip's layer, none. No maximum is broken, and
  Activ (35.6%) and GatPoly (17.3%) meet theirs. The chip's fill must add
  the rest (doc/integration.rst, section 11). The SRAMs are black boxes in
  DRC and LVS.
- The reset bench takes periods in steps of 50 ps, so the 175 MHz pairs run
  at 5.70 ns (175.4 MHz), not 5.714 ns.
- 2,309 of 35,192 compare points of the RTL comparison (the deramp
  multiplier products) rest on random cycles. The equivalence checker's
  proof covers the whole netlist in CI.
- The IR figures treat the chip's TopMetal2 stripes as ideal supplies. The
  sign-off's drop rose by 0.04 to 0.05 points against release 2.0 while
  the own estimate fell; both are far under 3%.
- Power at the slow and fast corners was not run for release 2.1; release
  2.2's is in the integration notes (run 039).
- The timing check covers the slow and fast corners; the typical corner's
  figures come from the sign-off and the timing summary (doc/timing.rst,
  sections 8 and 9).
- `LANES = 1` is stated in the specification and not implemented.
- The tree-wide duplicate listing shows repeated wiring of the two lanes,
  repeated clock-gate blocks, the proof wrapper and reset bench wiring, and
  the opening lines of the stages, left as they are; the changes of
  release 2.2's closure add no repeated block (`duplicates --change`
  against 755da83). Release 2.3's changes against d387647 add only the
  port check's wiring of the register port and its clocks, which repeat
  the top level's and the other benches' (`duplicates --change --base
  d387647`).

## Building and testing

The project needs the IHP SG13G2 kit in `$PDK_ROOT`, the OpenROAD flow
scripts' IHP platform in `$FLOW_HOME`, the tools named in
[tools/README.rst](tools/README.rst), Python 3, and the machine's sign-off
command `signoff`, which is the project's sign-off. Only its verdict
SIGNOFF PASS counts as signed off. The main commands are listed below.

| Command | What it does |
|---|---|
| `make ci` | the test command, which `.ci/run` calls. It first checks that the build folder's disk has 15 GB free (`CI_MIN_FREE_GB`). Two lanes run side by side: on the RTL the model tests, case check, bench, coverage and mutants at 155 MHz, the bench at 175 MHz, the saturation bench and its negative tests, the reset bench and the port check failing on the frozen register port and passing at six pairs of rates on ECO 3's with their negative test, and the benches of ECO 2's and ECO 3's patched copies; on the layout the flow through detailed routing, the early sign-off of both grades on the placed layout, the floorplan, scan, spare and channel targets on the placed and routed layout with the spare search, the routed-layout checks of both grades, router markers, equivalence, the views with their checks, and ECO 2 and ECO 3 through their detailed routes with their equivalence proofs. Ends with each step's verdict and time, `ci: N passed, N failed`, and the build folder's size |
| `make route gds` | synthesis, floorplan, scan with the spare cells, grid, placement, clock tree, routing, the slew ECO, decap fill and GDS in build/flow/ |
| `make signoff` | the whole sign-off at 155 MHz (`signoff/azdec.toml`) and 175 MHz (`signoff/azdec_175mhz.toml`) on release 2.1's layout, of release 2.2 (`signoff/azdec_eco2*.toml`) and of release 2.3 (`signoff/azdec_eco3*.toml`), each followed by the project's own checks and drop estimate |
| `make signoff-release` | release 2.3's two configurations under the release bars with their own checks, and the saturation bench on its final netlist, after a check of 30 GB free on the build folder's disk; `RELEASE_SIGNOFFS` and `RELEASE_BENCHES` can name the earlier releases' targets; it needs the machine to itself (run 043) |
| `make views`, `make check-views check-views-test` | the hand-off views in build/flow/views/, the spare list among them, and their checks against the layout |
| `make power-corners` | the sign-off's power check at each grade and corner, and one table |
| `signoff run signoff/azdec_extra_drc.toml --only drc --out build/extra_drc` | the kit's extra DRC rules on release 2.1's layout (about 75 minutes on one core; `azdec_eco2_extra_drc.toml` for release 2.2's) |
| `make reset-bench`, `make reset-bench-rates`, `make reset-port-check` | the reset bench at 155/50 MHz and at six pairs of clock rates, and the port check at six pairs, on the frozen RTL (`RESET_RTL` names other sources) |
| `make reset-bench-frozen` | the reset bench and the port check must fail on the frozen register port |
| `make eco3-reset-bench-rates`, `eco3-reset-port-check`, `eco3-reset-negative` | the same on ECO 3's patched copy, and the negative test of both with eight planted faults |
| `make saturation-bench`, `saturation-bench-test`, `saturation-bench-netlist` | the hold of SAT_COUNT at 0xFFFF on the RTL, its negative tests, and on the final netlist |
| `make mutant-proofs`, `make slow-core-check` | the proofs and the run that settle run 009's mutant survivors |
| `make check`, `make check-final`, `make check-floorplan-test` | floorplan, scan and spare-set targets on the placed and the routed layout, and the check's negative tests |
| `make spare-find-test` | the ECO stage's search for a free spare of every master, on the routed layout |
| `make channel-density`, `make check-timing` | placed channel density; slack, clock latency, skew and SRAM lead window at the slow and fast corners |
| `make timing-summary` | worst slacks of the three modes at three corners with the hand-off SDCs |
| `make decap-trial DECAP_SOURCE_DIR=FOLDER` | a routed folder finished with the decap fill and the sign-off's DRC on it alone (run 028) |
| `make eco-src`, `make eco-bench*` | ECO 2's patched copy of the sources and its benches with their negative tests (eco/bench.mk) |
| `make eco-route-all` | ECO 2's metal-only stage on release 2.1's routed database and its GDS in build/eco/ (runs 035 and 036) |
| `make signoff-eco2-155mhz`, `signoff-eco2-175mhz` | the whole sign-off of release 2.2 at each grade, then the own checks on its layout: scan, four-state, timing, drop, the floorplan check with the taken spares, the GDS comparison and the equivalence proof |
| `make eco3-route-all`, `signoff-eco3-155mhz`, `signoff-eco3-175mhz` | ECO 3's metal-only stage on release 2.2's routed database in build/eco3/ (run 048), and release 2.3's whole sign-off at each grade with the same own checks, the GDS compared with release 2.2's (run 049) |
| `make eco3-views`, `eco3-image`, `eco3-bench*` | release 2.3's views and their checks, the picture of the change, and ECO 3's benches (eco/eco3.mk) |
| `make eco-views`, `eco-timing-summary`, `eco-power-corners`, `eco-image` | release 2.2's views and their checks with the abstract compared to release 2.1's, its timing summary, its power at both grades and three corners, and the picture of the change |

`make` restarts from the first stage whose inputs changed in content.
`.ci/run` took 1,533 s from a clean clone of 84e7271 with ECO 2's and
ECO 3's steps and the machine to itself (run 050; 1,260 s in run 046
before ECO 3), and needs about 9 GB of disk. `make signoff-release` took
4,882 s with the machine to itself (run 051): the flow and the two ECO
stages about 25 minutes, then release 2.3's two sign-offs with their own
checks one after the other, and the saturation bench beside them (7,085 s
in run 045 for the four configurations of release 2.2).

## Documents

The project's documents are listed below.

| Document | Contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | ports, clocks, resets, bit-exact formats, line and burst rules; section 9: the two grades and the SRAM lead window; section 10: the spare cells; section 11: ECO 2; section 12: ECO 3 |
| [doc/interface.rst](doc/interface.rst) | register map, status bits and the outcome of accesses that meet |
| [doc/floorplan.rst](doc/floorplan.rst) | outline, macro strips, pins, clocking, scan and power grid; section 8: spare clusters and fill |
| [doc/timing.rst](doc/timing.rst) | slack per mode and corner, clocks, port budgets, exceptions; sections 8 to 11: both grades of releases 2.0 to 2.3 |
| [doc/integration.rst](doc/integration.rst) | outline, pin map, supplies, power, clocks and resets, scan, views; section 9: grades; section 10: spare cells and metal-only changes; section 11: release 2.2; section 12: release 2.3 |
| [doc/ir_feeds.rst](doc/ir_feeds.rst) | TopMetal2 feeds that the chip must give, and the drop with them |
| [doc/verification.rst](doc/verification.rst) | each bench run and its result on the RTL and both netlists |
| [doc/design_review.rst](doc/design_review.rst) | faults found in the plans, their fixes and covering runs |
| [doc/release_history.rst](doc/release_history.rst) | each release's commit, runs, figures and changes |
| [runs/](runs/) | table of runs (runs.csv) and a record of each run that decided something |
| [tools/README.rst](tools/README.rst) | the tools of the flow, their versions and which step each runs |
