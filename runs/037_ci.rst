..
   ============================================================================
   037_ci.rst  --  CI with the ECO 2 lane
   ============================================================================

================================
Run 037: CI with the ECO 2 lane
================================

``.ci/run`` ran on a clean clone of commit da50e3d with an empty HOME and
passed: ``ci: 17 passed, 0 failed`` in 1,475 s. The run of 2c6c8bd before
it (2,702 s) had failed one step: the equivalence proof of the ECO
netlist gave no answer, since it found no partner for the counter's spare
flops; da50e3d gives them the patched synthesis's register names first
(run 036). Both shared the machine with the sign-off of run 036 or the
release run, so their times are long.

CI now builds ECO 2 on the routed layout through its detailed route and
proves its netlist equal to the patched RTL (step ``ci-eco-layout``, after
the views), and the ECO function step adds the hand-mapped cone check and
``lock,design,bench`` of ``azdec_eco2``. The step times are in
``037_ci/ci.txt``; the lanes are compared below.

===========================================  ==========  ==========
Lane and steps                               Run 033     Run 037
===========================================  ==========  ==========
RTL: model, cases, function (155 and 175     595 s       899 s
MHz), saturation, reset, ECO stage
layout: place and flow                       541 s       582 s
155 MHz layout checks                        857 s       893 s
floorplan, markers, equivalence, views,      369 s       849 s
ECO layout, beside them
whole                                        1,399 s     1,475 s
===========================================  ==========  ==========

The ECO layout step (428 s) runs beside the 155 MHz layout checks, so the
whole grew by 76 s. The ECO stage in CI rerouted the same 168 nets with no
marker, as in runs 035 and 036, and its DEF equals the one signed off in
run 036 byte for byte (md5 88c04c59d1b5fef28a180b5427f5beb5).

Not in CI: the whole sign-off of either ECO configuration and the
saturation bench on the ECO's netlist, which run at a release.
