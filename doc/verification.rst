..
   ============================================================================
   verification.rst  --  testbench runs and their results
   ============================================================================

=====================================
azdec: Testbench Runs and Results
=====================================

1. Top-level testbench
======================

The self-checking testbench (``tb/azdec_tb.sv``) drives the stream and
register ports from command files and compares every output beat with the
bit-exact model's (``tests/gen_cases.py`` writes both files). The sign-off
runs each entry of the bench's plusargs on the RTL, and on the synthesized
and the final netlist from three random start states and from all ones.
The table gives each run, what it covers and its result in run 012
(commit c395508).

==================  ============================================  ======  ===========  ===========
Run                 Covers                                        RTL     Synthesized  Final
                                                                          netlist      netlist
==================  ============================================  ======  ===========  ===========
workload            16-line bursts of 512 bins, low-pass taps,     pass    pass (4)     pass (4)
                    sustained input rate (``in_msps``)
short               64-bin strip, bursts of 16, 6, 16 and 13       pass    pass (4)     pass (4)
                    lines, sustained rate (``in_msps_short``)
stress, seed 1      output back-pressure and input gaps, six       pass    pass (4)     pass (4)
                    settings of strip length and bank
bursts, seed 3      back-to-back bursts with new taps and phase    pass    pass (4)     pass (4)
                    polynomial each, armed during the burst
registers, seed 4   reset values, every register, bank lock,       pass    pass (4)     pass (4)
                    W1C status, a 40 ns ``clk_reg`` segment
strip, seed 5       refused and accepted STRIP_LEN values, the     pass    pass (4)     pass (4)
                    error flag
malformed, seed 6   beats outside a burst, short and long lines,   pass    pass (4)     pass (4)
                    TUSER without an armed set, DROPPED
rounding, seed 7    ties of every rounding stage, saturation of    pass    pass (4)     pass (4)
                    the reramp
reset_core, seed 8  core reset in traffic, access held across it,  pass    pass (4)     pass (4)
                    access in the first cycle after it
reset_reg, seed 9   register reset in traffic, datapath carries    pass    pass (4)     pass (4)
                    on, W1C not repeated
reset_both, seed 10 both resets at the minimum length and longer   pass    pass (4)     pass (4)
slow_core, seed 11  ``clk_core`` at the slowest rate of the        pass    pass (4)     pass (4)
                    specification, reset and register access
==================  ============================================  ======  ===========  ===========

The sustained input rate is 310.08 Msample/s on 512-bin and on 64-bin
strips (run 012, runs workload and short), against 309 Msample/s. The
sign-off allows a bench twelve runs at most. The stress run's second seed,
which played the same case file as the first, gave its place to the
slow-clock run.

2. Other benches and checks
===========================

The project's own benches and checks are listed below with their results (the
layout checks on the layout of run 012).

==============================  ==============================================  =================
Bench or check                  Covers                                          Result
==============================  ==============================================  =================
reset testbench                 each reset and both at the minimum length, in   23,526 cases pass
(``make reset-bench-rates``)    every ``clk_reg`` and ``clk_core`` cycle of an  (four pairs)
                                access, eight phases, random start, at
                                155/50, 25/50, 155/25 and 25/25 MHz
scan shift (``check-scan``)     a pattern through each of the 16 chains of      pass
                                the final netlist at its layout length
four-state reset                no control output unknown after reset, RTL      pass
(``check-xprop``)               and final netlist
model self-tests                the model against hand-worked cases and the     22 tests pass
(``model/test_model.py``)       phase error bound of 4,096 lines
==============================  ==============================================  =================

Each of these checks fails on a bad input in its negative test
(``reset-bench-test``, ``check-scan-test``, ``check-xprop-test``, and the
40-bit seed variant of ``model/check_phase_error.py``).

3. Coverage and mutants
=======================

Run 012 reached 100% of the RTL's 1,723 lines and 1,305 branches over all
bench runs. The sign-off's mutant check caught 30 of 30 mutants drawn over
all modules and 20 of 20 in control logic (bars 85% and 70%). The three
survivors of run 009 are settled in runs/010_mutants.rst: the slow-clock run
catches the early release of the register handshake's core end
(``make slow-core-check`` shows it on a copy of the RTL with the mutant),
and the equivalence checker proves the two registers without reset equal at
the outputs of their units (``make mutant-proofs``).
