..
   ============================================================================
   033_ci.rst  --  CI of release 2.1 from a clean clone
   ============================================================================

=============================================
Run 033: CI of release 2.1 from a clean clone
=============================================

``.ci/run`` ran from a clean clone of commit ecfa7d4 (release 2.1's code,
9be84c0, with the CI step-order fix and records) beside the locked limits,
with an empty HOME. It passed (``ci: 16 passed, 0 failed``) in 1,399 s. For
its first 13 minutes the release run's saturation bench and the extra DRC
of run 032 shared the machine. The step times are in ``033_ci/ci.txt``.

Run 026 took 2,367 s with every step in a row. The steps repeat little
work that could be shared: the two grades' layout checks and the early
sign-off of both grades each extract and time the same layout, because each
configuration runs its own checks, and the views extract it once more with
the sign-off's extractor. None of these can be dropped, since each grade
must be judged under its own SDC and limits. CI now runs the steps in two
lanes instead, through ``make -j 4``:

===========================================  ==========  ==========
Lane and steps                               Run 026     Run 033
===========================================  ==========  ==========
RTL: model, cases, function (155 and 175     680 s       595 s
MHz), saturation, reset, ECO stage
layout: place and flow                       441 s       541 s
early sign-off, beside the flow              173 s       226 s
155 MHz layout checks                        494 s       857 s
175 MHz layout checks, beside them           327 s       415 s
floorplan, markers, equivalence, views,      252 s       369 s
beside them
whole                                        2,367 s     1,399 s
===========================================  ==========  ==========

The reset bench runs its six pairs three at a time (397 s to 234 s). The
steps that share the machine take longer each, the 155 MHz layout checks
most, which now bound CI. The floorplan step grew by the routed spare check
and the spare search (51 s).
