..
   ============================================================================
   036_signoff_eco2.rst  --  release 2.2 sign-off at both grades
   ============================================================================

=============================================
Run 036: Sign-off of ECO 2 at 155 and 175 MHz
=============================================

``make -k signoff-eco2-175mhz signoff-eco2-155mhz SIGNOFF_FLAGS=--record``
ran on the layout of run 035 (commit 2c6c8bd) in the project folder, at 8
jobs, in 4,829 s, beside CI (run 037). Both configurations gave **SIGNOFF
PASS**, 30 checks each, and their main figures were written to
runs/signoff.csv:

.. code-block:: text

   SIGNOFF PASS azdec_eco2_175mhz: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS azdec_eco2: 30 passed; not applicable: rebuilt, levels, faults, record

=============================  ==================  ==================  ==================
Figure                         Release 2.1         Release 2.2,        Release 2.2,
                               (run 030)           155 MHz             175 MHz
=============================  ==================  ==================  ==================
setup, slow corner             +0.711 / +0.143 ns  +0.710 ns           +0.143 ns
hold, fast corner              +0.049 ns           +0.049 ns           +0.049 ns
``rdata_q[7:0]`` setup         +0.340 ns (own)     +1.094 ns           +0.358 ns
``rdata_q[7:0]`` hold          --                  +0.236 ns           +0.236 ns
count flops' D, setup, hold    --                  +1.431, +0.314 ns   +0.717, +0.314 ns
cells added, removed,          --                  0, 0, 0, 0          0, 0, 0, 0
resized, moved
nets rerouted                  --                  168                 168
power, typical corner          193.7 / 214.8 mW    192.9 mW            213.9 mW
static drop                    0.169% / 0.191%     0.169%              0.191%
=============================  ==================  ==================  ==================

The sign-off's own lines are in ``036_signoff_eco2/signoff_summary.txt``.
The project's checks on the ECO layout (``make eco-checks-155mhz`` and
``-175mhz``, lines in ``036_signoff_eco2/own_checks.txt``) passed at both
grades: scan shift through all 16 chains, the four-state check, the timing
check (0.077 and 0.089 ns worst), the floorplan check with the taken-spare
rule and its negative tests, and the GDS comparison (only Metal1 to Metal5
and Via1 to Via4 differ, ``036_signoff_eco2/gds_compare.txt``) with its
negative test. The equivalence checker's proof of the ECO netlist failed:
it found no partner for the counter's spare flops, whose names the RTL
does not have, and gave no answer (exit 2). It was also started beside a
second copy of itself in the same folder. With the eight flops renamed
to the register names of the patched synthesis (``flow/eco_register_names.py``,
the flops taken from the stage's list), the proof passed in 54 s
(tools/logs/036_eco_equiv.log). A proof with the resets named instead ran
out of its budget after 23 minutes without an answer.

Not run here: the saturation bench on the ECO's final netlist (release
run), the hand-off views and power at three corners of release 2.2.
