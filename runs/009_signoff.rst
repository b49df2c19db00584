..
   ============================================================================
   009_signoff.rst  --  first whole sign-off run from a clean checkout
   ============================================================================

=================================================
Run 009: Whole sign-off from a clean checkout
=================================================

Commit 23060ee was cloned into an empty folder and built with
``make route gds`` (5 min 35 s on 8 threads). The routed result equalled the
development build's to the last digit (route_summary.rpt in 009_signoff/).
``signoff run signoff/azdec.toml -j 10 --record`` then ran every check in
about 15 minutes. 27 checks passed and one failed:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 281 s
   PASS  drc          3 of 3 items passed, 864 s
   PASS  lvs          10 of 10 items passed, 804 s
   ERROR rtl          0 of 1 items passed, 349 s
           error run: read_verilog: yosys exited with -9 ...
   SIGNOFF FAIL azdec (not signed off): 27 passed; failed: rtl; not applicable:
           lock, frozen, rebuilt, levels, faults, record

The ``rtl`` check reads the whole RTL into Yosys twice at once (read_verilog
and read_slang). Each read grew past 20 GB, and the kernel killed one of them
(27 GB resident) while other checks were running. Run alone afterwards on
the same build (``--only rtl -j 1``), it passed:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 2038 s
           note: not a full proof: 2214 of 35126 compare points rest on 20000
           random cycles (u_deramp0.i_cos[0][10], ... and 2211 more) ``lock`` is not applicable in a clone outside the
project's folder, because there is no lock beside it there.

The main figures of the run are below. They were written to runs/signoff.csv.

========================================  ==============================
Figure                                    Value
========================================  ==============================
setup slack, func, slow / typ / fast      +0.140 / +1.458 / +2.028 ns
hold slack, func, slow / typ / fast       +0.203 / +0.117 / +0.016 ns
setup slack, shift, slow                  +3.870 ns
clock latency (mean), skew, slew          1.83 ns, 0.223 ns, 104 ps
port skew                                 0.086 ns
power on the workload (typical)           191.2 mW (macros 72.9 mW)
static IR drop                            0.086% (1.03 mV)
die, core                                 2,869.92 x 1,443.96 um, 2,849.76 x 1,421.28 um
cell area, placed cells                   1.755 mm2, 127,951
synthesized cells (buffers, ties aside)   115,043 (108,938)
wire length, vias                         5.93 m, 929,673
DRC, router violations, antennas          0, 0, 0
bench_in_msps / bench_in_msps_short       310.08 / 310.08
coverage lines / branches                 100% / 100%
mutants all / control                     90% / 100%
========================================  ==============================

The project's own checks (``make checks``) ran on the same layout and passed:
scan shift through all 16 chains (longest 691 flops) and its negative test,
the four-state reset simulation of RTL and netlist and its negative test, the
own timing at both corners in both modes (worst 0.028 ns, hold at the fast
corner, in own_timing.rpt), and the targets (outline 1.99:1, no TopMetal2,
twelve SRAMs, one clock per chain).

What this run does not show:

- The IR figure feeds each supply over all of its TopMetal1 pin shapes, so
  it is a lower bound. The chip grid's real feed points are not modelled.
- DRC left out the kit's extra rules and density, as a release run does at
  this size.
- The SRAMs are black boxes in DRC and LVS, and their timing rests on the
  kit's Liberty views.
- Global routing ended with 23 tracks of overflow at the pin edge of the south
  inner SRAM row, which the detailed router absorbed with no violation.
- Fast-corner hold is thin (+0.016 ns).
