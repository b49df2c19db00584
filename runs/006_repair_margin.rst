..
   ============================================================================
   006_repair_margin.rst  --  setup margin of the repair on extracted wires
   ============================================================================

=========================================
Run 006: Setup margin of the routed repair
=========================================

The repair on extracted wires times with the nominal rules, while the
reports and sign-off scale capacitance by 1.12 at the slow corner. The nine
ends that run 005 left are wire-bound, so the repair's setup target was
raised to cover the scale. The table gives the flow's slow-corner figures
on the same clock-tree database.

==============================  ===========  ===========  ==================
Repair setting                  WNS, ns      TNS, ns      Sign-off setup, ns
==============================  ===========  ===========  ==================
3 rounds, margin 0.03           -0.273       -2.878       -0.163 (9 ends)
5 rounds, margin 0.25           -0.470       -5.782       not run
5 rounds, margin 0.10, any gain -0.239       -1.250       -0.130 (4 ends)
==============================  ===========  ===========  ==================

With 0.25 ns the repair fell short of its target in the second round and
stopped there. Letting every round count that gains anything kept it going
to the end, and 0.10 ns was kept. The ends left all lie on one path from
``u_dr_phasor0.sine[9]`` through ``u_deramp0``, where an o21ai_1 drives
95 fF across the north inner SRAM row with a 1.43 ns edge. The repair reads
this path as met on nominal wires, so a wider margin was tried in run 007.
