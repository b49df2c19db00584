# azdec: azimuth deramp decimator

`azdec` is a flat hard macro in IHP SG13G2 for the onboard processor of a
spaceborne TOPS SAR. It takes range-compressed azimuth lines of 64 to 512
bins, two bins per cycle at 155 MHz, removes each bin's azimuth chirp,
filters every bin across lines with a 16-tap polyphase filter that decimates
by four, restores the chirp at the output line's time and sends one line out
for every four in. The partial sums live in twelve 256x32 two-port SRAMs
(RM_IHPSG13_2P_256x32_c2_bm_bist). `LANES = 2`.

![routed layout of commit 23060ee](runs/layout.png)

## Status

The block is **not signed off**: no single sign-off run has given SIGNOFF
PASS. The whole sign-off run of commit 23060ee from a clean checkout (run
009) passed 27 checks and failed one: the RTL comparison (`rtl`) was killed
for lack of memory, because its two Yosys reads of the RTL grew past 20 GB
each while other checks ran. Run alone on the same layout it passed (7 of 7
items, 34 minutes). Every other check passed in the whole run, including
setup and hold in both modes at all corners, DRC, LVS, equivalence, gate
simulation, power and IR drop. The project's own checks passed on the same
layout.

- RTL freeze: the RTL of commit 29631ec is frozen (unchanged since). A later
  RTL change needs a reason from a report, a review or a failing test,
  recorded in runs/.
- Outline: fixed at the freeze from the placed cell area at 66% utilization
  (doc/floorplan.rst, section 1): die 2,869.92 x 1,443.96 um.
- Open items are listed in [signoff/pending](signoff/pending) and below.

## Targets and results

Figures are from run 009 (commit 23060ee, `signoff run` whole, and
`make checks`) unless the row says otherwise.

| Target (requirements) | Result | Source |
|---|---|---|
| Core clock 155 MHz at the slow corner (1.08 V, 125 C) | setup slack +0.140 ns at 6.45 ns, func; +3.870 ns shift | run 009, slack |
| Hold, 50 ps uncertainty | +0.016 ns worst (fast corner) | run 009, slack |
| clk_reg 50 MHz, scan shift 25 MHz | timed in the SDCs of both modes; no failing endpoint | run 009, sdc, slack |
| Uncertainty 3% setup, 50 ps hold; 5% OCV | held by the SDCs | run 009, sdc |
| Input stream 40%, output 50%, register port 45% | budgets from the mean clock arrival; port skew 0.086 ns | run 009, sdc, clocks |
| Modes func and shift; full scan and clock gating | 16 chains (longest 691), 10,443 scan flops, 49+ clock gates | run 009, make checks |
| Outline about 2:1, 66% utilization at RTL freeze | 1.99:1; 66.0% placed, 67.8% routed (cells over core less macros and halos) | run 009, check_floorplan, checks/timing |
| Cells about 1.9 mm2 as placed | 1.755 mm2 routed, 127,951 placed cells | run 009, placement |
| About 105,000 cells | 115,043 synthesized (108,938 without buffers and ties) | run 009, size |
| Macros about 0.07 mm2 each; about 3.9 mm2 in total | 0.0963 mm2 each (the kit's macro); die 4.144 mm2 | run 009, placement; floorplan document |
| Edges: input west, output east, register port, clocks and scan south | held | make checks (targets), check_floorplan |
| Layers Metal1 to TopMetal1 | no TopMetal2 wire | run 009, routing |
| Static IR drop 3% per rail | 0.086% (fed over all TopMetal1 pins, a lower bound) | run 009, ir |
| Throughput 309 Msample/s, 512-bin and 64-bin strips | 310.08 and 310.08 | run 009, bench |
| Bit-exact against the model | all 12 bench runs, RTL and both netlists | run 009, bench, gatesim |
| DRC and LVS (no waiver) | 0 markers (kit's extra rules and density not run); LVS clean | run 009, drc, lvs |
| Equivalence | routed netlist proved equal to the RTL | run 009, equiv; tools/equiv.sh |
| RTL against the final netlist | killed for memory in the whole run; passed alone (2,214 of 35,126 points on random cycles) | run 009, rtl alone |
| Power on the workload | 191.2 mW at the typical corner | run 009, power |

## Open items

- `rtl`: the check was killed for lack of memory in the whole run 009 (see
  Status) and passed when run alone. It stays in signoff/pending as a tool
  row. The own equivalence proof of the routed netlist against the RTL
  (`tools/equiv.sh`, EQUIVALENT on run 009's netlist) runs in CI.
- The IR drop is computed with every TopMetal1 pin as a feed point. The chip
  grid's real feeds are not modelled, so the 0.086% is a lower bound.
- DRC ran without the kit's extra rules and density, as at a release of this
  size.
- Global routing keeps 23 tracks of overflow at the pin edge of the south
  inner SRAM row; detailed routing is clean. Logic of `u_polyphase0` and
  `u_deramp0` is split across the inner macro rows; placement regions would
  shorten those nets.
- Fast-corner hold margin is thin (+0.016 ns).
- Three mutants survive (90% and 100% caught, bars 85% and 70%); for each an
  argument that no output can show it is in runs/010_mutants.rst. These are
  arguments, not proofs.
- The tree-wide duplicate listing shows repeated instance wiring of the two
  lanes and repeated clock-gate blocks in the RTL, left as they are at the
  freeze.
- `LANES = 1` is not implemented: elaboration stops for any value but 2.
- The hand-off views (`make views`: LEF, Liberty at three corners, netlist,
  SPEF, SDC) are built by the flow but were not checked against the layout.

## Documents

| Document | Contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | ports, clocks, resets, bit-exact formats, line and burst rules |
| [doc/interface.rst](doc/interface.rst) | register map, status bits and the outcome of accesses that meet |
| [doc/floorplan.rst](doc/floorplan.rst) | outline and its derivation, macro strips, pins, clocking, scan and power grid |
| [doc/design_review.rst](doc/design_review.rst) | faults found in the plan, their fixes and covering runs |
| [runs/](runs/) | table of runs (runs.csv) and a record of each run that decided something |
| [tools/README.rst](tools/README.rst) | the tools of the flow, their versions and which step each runs |

## Building and testing

The project needs the IHP SG13G2 kit in `$PDK_ROOT`, the OpenROAD flow
scripts' IHP platform in `$FLOW_HOME`, the tools named in
[tools/README.rst](tools/README.rst), Python 3, and the machine's sign-off
command `signoff`, which is the project's sign-off. Only its verdict
SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, case check, bench, coverage and mutants, the flow through detailed routing, the early sign-off on the placed layout, floorplan and scan targets, routed-layout checks and equivalence; ends with `ci: N passed, N failed` |
| `make route gds` | synthesis, floorplan, scan, grid, placement, clock tree, routing and GDS in build/flow/ |
| `make signoff` | the whole sign-off run, then the project's own checks (`make checks`) |
| `make views` | LEF, Liberty per corner, netlist, SPEF and SDC in build/flow/views/ |

`make` restarts from the first stage whose inputs changed in content. The
whole flow takes about 6 minutes on 8 threads, and a whole sign-off run about
15 minutes with 10 cores and up to 40 GB of memory.
