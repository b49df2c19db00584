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
(commit 9c9c7bc).

===================  ============================================  ======  ===========  ===========
Run                  Covers                                        RTL     Synthesized  Final
                                                                           netlist      netlist
===================  ============================================  ======  ===========  ===========
workload             16-line bursts of 512 bins, low-pass taps,    pass    pass (4)     pass (4)
                     sustained input rate (``in_msps``)
short                64-bin strip, bursts of 16, 6, 16 and 13      pass    pass (4)     pass (4)
                     lines, sustained rate (``in_msps_short``)
stress, seed 1       output back-pressure and input gaps, six      pass    pass (4)     pass (4)
                     settings of strip length and bank
bursts, seed 3       back-to-back bursts with new taps and phase   pass    pass (4)     pass (4)
                     polynomial each, armed during the burst
registers, seed 4    reset values, every register, bank lock,      pass    pass (4)     pass (4)
                     W1C status, a 40 ns ``clk_reg`` segment
strip, seed 5        refused and accepted STRIP_LEN values, the    pass    pass (4)     pass (4)
                     error flag
malformed, seed 6    beats outside a burst, short and long lines,  pass    pass (4)     pass (4)
                     TUSER without an armed set, DROPPED
rounding, seed 7     ties of every rounding stage, saturation of   pass    pass (4)     pass (4)
                     the reramp
reset_core, seed 8   core reset in traffic, access held across     pass    pass (4)     pass (4)
                     it, access in the first cycle after it
reset_reg, seed 9    register reset in traffic, datapath carries   pass    pass (4)     pass (4)
                     on, W1C not repeated
reset_both, seed 10  both resets at the minimum length and longer  pass    pass (4)     pass (4)
slow_core, seed 11   ``clk_core`` at the slowest rate of the       pass    pass (4)     pass (4)
                     specification, reset and register access
===================  ============================================  ======  ===========  ===========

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
reset testbench                 each reset and both at the minimum length, in   40,410 cases pass
(``eco3-reset-bench-rates``)    every ``clk_reg`` and ``clk_core`` cycle of an  on ECO 3's port
                                access, eight phases, random start, at the six  (run 048); the
                                pairs of rates of specification 3.2             frozen port fails
port reset check                the register port alone: each end's reset       pass at six pairs
(``eco3-reset-port-check``)     changes only at its own clock or pin, the       on ECO 3's port
                                other pin reaches it by the third edge, the     (run 048); the
                                toggles, held read data and held request keep   frozen port fails
                                their value as section 3.2 states, 400 random
                                resets
scan shift (``check-scan``)     a pattern through each of the 16 chains of      pass
                                the final netlist at its layout length
four-state reset                no control output unknown after reset, RTL      pass
(``check-xprop``)               and final netlist
model self-tests                the model against hand-worked cases and the     22 tests pass
(``model/test_model.py``)       phase error bound of 4,096 lines
==============================  ==============================================  =================

Each of these checks fails on a bad input in its negative test
(``eco3-reset-negative`` for the reset bench and the port check together,
``check-scan-test``, ``check-xprop-test``, and the 40-bit seed variant of
``model/check_phase_error.py``). The reset bench alone misses three of the
eight faults of its negative test, which the port check catches: a core end
that ``rst_reg_n`` never clears, and toggles and held read data cleared by
either end alone or by the front end alone. None changes what the bench's
master sees in zero delay, because the synchronizers' latency hides them.
The last is the one survivor of the sign-off's mutant run of ECO 3 at
175 MHz (run 049, 93.3% by the bench alone).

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

4. ECO 1
========

ECO 1 changed the RTL, the model, the case generator and the bench by
patches in eco/, which ``make eco-src`` applied to a copy of the frozen
files (releases 1.0 and 1.1 build from commit 0909fce). From release 2.0 the
patches are part of the RTL, model, generator and benches, which equal the
locked copies. The bench keeps its twelve runs, and the new cases are folded
into them as listed below. The bench keeps its own count of saturated
transfers, from the model's flag on each expected beat and the transfers
that it sees, and checks every read of SAT_COUNT and STATUS bit 13 against
the count before the request and after the acknowledge, exactly where the
stream is at rest.

==================  ==============================================================
Run                 New cases
==================  ==============================================================
stress, seed 1      saturated beats under back-pressure, a saturated beat taken as
                    ``m_axis_tready`` rises, reads and clears while the count moves
bursts, seed 3      saturated bursts of both signs under back-pressure, SAT_COUNT
                    and SATURATED cleared while they count
registers, seed 4   ID version 2, SAT_COUNT and SATURATED cleared apart, bits 31:16
                    read 0, reads as the count moves
rounding, seed 7    the ties at +32767.5 and -32768.5 and their neighbours on each
                    lane, in I and in Q (only +32767.5 and below -32768.5 saturate)
reset_core, seed 8  saturated beats waiting at a core reset are lost, and the count
                    starts again from 0
reset_reg, seed 9   a register port reset leaves SAT_COUNT and SATURATED as they
                    are, at rest and while saturated beats stream
==================  ==============================================================

The hold of SAT_COUNT at 0xFFFF needs more saturated beats than all twelve
runs together, so it has a bench of its own (``tb/azdec_saturation_tb.sv``,
``make saturation-bench``), which both sign-off configurations also run as
an extra bench. It makes its stimulus
itself: taps and phase that saturate every output beat, then 264,338 input
beats (66,076 saturated output beats), after which SAT_COUNT must read
0xFFFF and stay there, SATURATED must be set, and a write must clear the
count, which then counts again. It also sweeps a read and a clear across 25
``clk_core`` edges around a transfer. ``make saturation-bench-test``
runs it on a copy of the RTL whose count wraps, which must fail at the
limit.
A second negative test stops the count at 0xF7FF, below the limit, which
must fail too; the full-compare mutant of SAT_COUNT that the twelve runs
leave alive is of that kind.

Each new case was seen to fail on the design without the change. At commit
0909fce, ``make eco-bench-unchanged`` runs all twelve runs of the patched
bench, and the saturation bench, on release 1.0's RTL. Each of the six runs that carry
new cases must fail with an error on SAT_COUNT, SATURATED or the ID of
version 2, and the saturation bench with an error on SAT_COUNT. On release
1.0's RTL all six and the saturation bench fail so; of the other six runs,
workload, short, strip and malformed pass, and slow_core and reset_both fail
only on the ID, which they read after a reset. ``make
eco-bench-unchanged-test`` gives the same check the patched RTL, on which
every run passes and the check must fail. Both ran in CI up to release 1.1
(ci-eco-saturation, run 019); the check left main with the ECO's targets.

Results on version 2, from the whole sign-off of the ECO's layout in the
project's folder (run 017) and the release run of a clean checkout (run 018),
which gave the same figures:

=======================================  ==========================================
Check                                    Result
=======================================  ==========================================
twelve bench runs on the patched RTL     pass (sign-off ``bench``, 16 of 16 items)
the same on the synthesized and final    pass (sign-off ``gatesim``, 24 of 24
netlists                                 items)
coverage                                 100% of lines and branches
mutants                                  above both bars; survivors: the
                                         SAT_COUNT full compare (caught by the
                                         0xF7FF negative test above) and the lost
                                         reset of ``done_marks``, proved
                                         unobservable on the patched RTL
                                         (``make mutant-proofs
                                         MUTANT_RTL=build/eco/src/rtl``, run 017)
saturation bench, patched RTL            pass, runs 017 and 018; both negative
                                         tests fail as they must
new cases on release 1.0's RTL           the six runs with new cases and the
                                         saturation bench fail on a new item
                                         (``make eco-bench-unchanged``, run
                                         019)
saturation bench, ECO's final netlist    pass twice in run 017 (about an hour
                                         each), not in CI or ``make signoff``
reset bench on the patched copy          5,904 cases pass (``make eco-reset-bench``,
                                         run 017)
=======================================  ==========================================

5. Release 2.1
==============

Release 2.1 keeps release 2.0's RTL and benches and adds 2,440 spare cells,
which have no counterpart in the RTL, to the netlist. The checks that read a
netlist were run on release 2.1's final netlist and are listed below.

=======================================  ==========================================
Check                                    Result
=======================================  ==========================================
twelve bench runs on the RTL             pass at both grades (sign-off ``bench``,
                                         runs 030 and 031)
the same on the synthesized and final    pass at both grades (sign-off
netlists                                 ``gatesim``, 24 of 24 items)
RTL against the final netlist            pass (sign-off ``equiv`` and ``rtl``,
                                         2,309 of 35,192 points on random
                                         cycles); the equivalence checker
                                         proves the final netlist in CI
scan shift through all 16 chains         pass at the layout lengths, longest 701
                                         with the spare flops (own checks,
                                         runs 030 and 031)
saturation bench, final netlist          pass (run 031, 4,073 s, no cell
                                         delays)
reset bench, six pairs of rates          pass, 5,904 to 10,386 cases a pair (RTL,
                                         CI, run 033)
=======================================  ==========================================


6. Release 2.2 (ECO 2)
======================

Release 2.2 is checked on the patched copy of the RTL, model, cases and
benches (``eco/``) and on the ECO stage's final netlist, in which the
counter's flops keep their spare names. The checks are listed below.

=======================================  ==========================================
Check                                    Result
=======================================  ==========================================
twelve runs of the patched bench on the  pass at both grades (sign-off ``bench``,
patched RTL                              run 036)
the same on the synthesized and final    pass at both grades (sign-off
netlists                                 ``gatesim``, 24 of 24 items, run 036)
coverage and mutants, patched RTL        100% of lines and branches; mutants 100%
                                         and 100% (run 036)
patched bench on release 2.1's netlist   fails on the ID and SHORT_COUNT, as it
                                         must (``make eco-bench-unchanged``, run
                                         034)
hand-mapped gates against the counter's  32,768 input cases pass; the negative
function                                 test (bit 0's mux inputs swapped) fails
                                         (``checks/eco2_cone.py``, run 035)
final netlist against the patched RTL    pass (sign-off ``equiv`` and ``rtl``);
                                         the equivalence checker proves it in CI
                                         (``make eco-equiv``)
scan shift through all 16 chains         pass on the ECO's netlist (own checks,
                                         run 036)
saturation bench, patched RTL            pass, with its negative tests (CI)
reset bench of the changed lock          fails on ECO 2's register port, which is
                                         the frozen port
                                         (``reset-bench-frozen``); ECO 3 mends it
saturation bench, ECO's final netlist    pass: 107 lines ended early, SHORT_COUNT
                                         swept with the read and the clear (run
                                         045, 3,078 s; run 038 before it)
all of the above at the release bars     SIGNOFF PASS at both grades, own checks
from a clean checkout                    pass (one ``make signoff-release``, run
                                         045)
=======================================  ==========================================

Three weaknesses stand. A clearing write in the exact cycle of a short-line
event is driven only by the saturation bench, not by the twelve runs. The
bench's bounds on the count assume the input buffer's depth of two. The
reset bench runs on the patched RTL only, so each reset alone is checked on
the final netlist by the twelve runs (``gatesim``) and by the equivalence
checks, not by the reset bench.

7. Release 2.3 (ECO 3)
======================

Release 2.3 is checked on ECO 3's patched copy (all seven patches of
``eco/``) and on the ECO stage's final netlist. The checks are listed below.

=======================================  ==========================================
Check                                    Result
=======================================  ==========================================
twelve runs of the patched bench on the  pass at both grades (sign-off ``bench``
patched RTL, synthesized and final       and ``gatesim``, runs 049 and 051)
netlists
coverage and mutants, patched RTL        100% of lines and branches; mutants 100%
                                         at 155 MHz, 96.7% at 175 MHz with one
                                         survivor that the port check catches
                                         (run 049)
reset bench, six pairs of rates          pass, 40,410 cases (run 048, CI run 050)
port check, six pairs of rates           pass, 400 resets each (run 048, CI)
frozen register port                     fails the reset bench and the port check
                                         (``make reset-bench-frozen``)
negative test, eight planted faults      all caught; the reset bench alone misses
                                         three (section 2)
final netlist against the patched RTL    pass (sign-off ``equiv`` and ``rtl``); the
                                         equivalence checker proves it
                                         (``make eco3-equiv``, CI)
crossings                                pass, with ECO 3's clear into the other
                                         domain listed and not verified
saturation bench, ECO 3's final netlist  pass in 3,944 s (run 051)
all of the above at the release bars     SIGNOFF PASS at both grades, own checks
from a clean checkout                    pass (one ``make signoff-release``, run
                                         051)
=======================================  ==========================================

The reset bench and the port check run on the patched RTL only, so each
reset alone is checked on the final netlist by the twelve runs
(``gatesim``) and by the equivalence checks, not by these two benches.
