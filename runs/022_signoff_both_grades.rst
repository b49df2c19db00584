..
   ============================================================================
   022_signoff_both_grades.rst  --  sign-off of release 2.0 at both grades
   ============================================================================

========================================================
Run 022: Sign-off of release 2.0's layout at both grades
========================================================

1. Setup
========

The layout of commit 55f21fd (run 021, attempt j) was signed off in the
project's folder with ``make signoff SIGNOFF_FLAGS=--record
SIGNOFF_JOBS=10``: ``signoff/azdec.toml`` (155 MHz, the requirements'
limits) and then ``signoff/azdec_175mhz.toml`` (175 MHz, its locked
limits), each followed by the project's own checks and the drop estimate
with that grade's SDC and power. The records of both configurations went
into runs/signoff.csv (commit d60ea52). The kit's extra DRC rules ran beside
it on the same layout (run 023). No other run shared the machine.

An earlier attempt on the layout of c21f849 failed ``electrical`` (a clock
buffer with twelve SRAM lead buffers, fanout 16 against 8) and was stopped
when the machine ran out of memory with CI and a layout run beside it; the
fix is in 55f21fd (runs/021).

2. Results
==========

Both configurations gave SIGNOFF PASS with 29 checks each (excerpt in
``022_signoff/signoff_summary.txt``); the own checks passed at both grades
(``022_signoff/own_checks.txt``). The main figures are listed below.

===========================  ======================  ======================
Figure                       azdec (155 MHz)         azdec_175mhz
===========================  ======================  ======================
setup, slow corner, func     +0.834 ns at 6.45 ns    +0.129 ns at 5.714 ns
hold, fast corner            +0.052 ns               +0.052 ns
setup, shift, slow corner    +3.808 ns               +3.808 ns
bench throughput             310.08 Msample/s        350.02 Msample/s
power, typical corner        192.1 mW                213.0 mW
static drop (sign-off)       0.125%                  0.141%
own drop estimate, 200 um    0.189% VDD, 0.133% VSS  0.213% VDD, 0.150% VSS
own timing check, worst      +0.093 ns (hold, fast)  +0.093 ns (hold, fast)
synthesized cells            118,027                 118,027
===========================  ======================  ======================

The pins of the new abstract equal release 1.1's (``022_signoff/pin_map.txt``)::

    PASS: pin map: outline and 251 pins equal
    PASS: pin map self-test: a moved clk_core fails

The equivalence checker proved the synthesized netlist equal to the RTL
(``tools/equiv.sh``, 58 s, its verdict line in ``tools/logs/022_equiv_synth.log``); CI proves the
final netlist (ci-equiv).

3. Not checked here
===================

The saturation bench on the final netlist runs only at a release (run 024).
The kit's density rules were not run.
