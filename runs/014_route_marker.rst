..
   ============================================================================
   014_route_marker.rst  --  the one item left by the route of release 1.0
   ============================================================================

==============================================
Run 014: The item left by the route of 1.0
==============================================

1. Finding
==========

The route summary of run 012, which is the layout of release 1.0, ends
with one item that the route's last cleanup left:

.. code-block:: text

   antenna violations     0
   markers and loops left 1

The sign-off's routing, DRC and LVS checks passed on the same layout, and
run 011's record took the item for a marker that the router's checker
could not solve. The routed database (6_final.odb, DEF sha256 6e3e4bb...)
was read again in a session of its own, with the router's rule check on
the whole die as one window and its wiring check, and nothing was saved.
What each source holds is given below.

=========================================  ==========================================
Source                                     Items
=========================================  ==========================================
route's rule report, end of first route    none (empty file)
rule check of the final database           0 markers
wiring check of the final database         1 loop
route summary, markers and loops left      1
=========================================  ==========================================

The item is a loop, not a rule marker. The router counts loops apart from
its violations, and its stage log reports one loop, not counted as a
violation, at the end of both detailed routes of run 012. The loop is
described below.

=================  ==========================================================
Item               Value
=================  ==========================================================
kind               loop (a ring of metal of one net)
net                ``u_reramp0._07704_``, from ``u_reramp0._18647_`` (nand2,
                   Y) to ``u_reramp0._21717_`` (a21oi_2, A2) and
                   ``u_reramp0._18649_`` (nor2b_1, B_N)
layer              Metal1, with two Via1 and a Metal2 jog
location           (2,597.76, 1,264.10) um, in the east band, 68 um east of
                   the north outer macro row
=================  ==========================================================

2. Diagnosis
============

The net's Metal2 wire comes up from the nand2 output, lands with a Via1 on
the A2 pin of ``_21717_`` at (2,597.76, 1,264.10) um, then goes on 0.53 um
north and 0.48 um west and drops with a second Via1 at (2,597.28, 1,264.62)
um, where the Metal1 wire to B_N of ``_18649_`` starts. That second Via1
lands on the same A2 pin shape, whose Metal1 already joins the two vias.
The Metal2 jog and the pin's Metal1 form a ring of about 2 um, all of
one net.

A ring of one net opens nothing and shorts nothing, so the net is the same
to LVS, extraction and timing, and no spacing or width rule applies across
it. The sign-off's checks on this layout agree: routing (0 rule markers, 0
opens, 0 shorts), DRC (0 markers) and LVS clean in run 012. The router's
cleanup tries to open rings, and here it took up six windows of 3 to 14
pitches round the loop and gave up each one. It did the same when it was
run again on the final database in a session of its own, and the count
stayed at 1.

3. Outcome
==========

The loop stays. Removing the jog would change the routed database of
release 1.0, which must stay as signed off, and the loop costs nothing
that any check measures. No pending row is needed, because it is not a rule
marker.

A check of the router's markers now runs on any routed folder
(``make check-route-markers``, ``ROUTED_DIR`` naming the folder). It reads
the route's rule report and the route summary, runs the router's rule and
wiring check on the final database, and fails on any rule marker or wiring
fault not listed in the sign-off's pending list (key
``azdec:route_markers:RULE/LAYER/NET``), on a pending row under which
nothing fails, and on a summary count that the fresh check does not
explain. Loops pass and are printed. A missing report, a line it cannot
read and a router session that fails are failures. On the release:

.. code-block:: text

   not a rule marker: Loop of u_reramp0._07704_ on Metal1 at (2597.76, 1264.095)
   PASS: route markers: build/flow: 0 markers in the route's report, 0 in a
         fresh check of the database, 1 loops and 0 other wiring faults, none
         unlisted

Its self-test (``make check-route-markers-test``) plants one fault at a
time on copies of the release's reports.

=================================================  ========
Planted                                            Outcome
=================================================  ========
Metal2 spacing marker in the route's rule report   fails
the same marker with a pending row                 passes
the same marker in the fresh rule check            fails
a report line that cannot be read                  fails
route rule report missing                          fails
summary count one higher                           fails
pending row under which nothing fails              fails
wiring line that cannot be read                    fails
=================================================  ========

4. Not checked
==============

- The route's rule report is written at the end of the first detailed
  route. The reroutes of the repair on extracted wires write none, so the
  fresh rule check of the final database stands in for them.
- Whether the route's count takes in opens and dead ends is not known,
  since the release has none. A count that does not match fails the check
  even where every item is listed.
