..
   ============================================================================
   005_routed_repair.rst  --  timing repair on extracted wires
   ============================================================================

==================================
Run 005: Repair on extracted wires
==================================

The nets that go around an SRAM row are seen only after detailed routing,
so a repair on extracted wires was added after the detailed route: three
rounds that buffer and resize, route the changes and extract again, with
0.03 ns of setup and 0.05 ns of hold margin. It added two repeaters where
wires went round, and the route was left with no violation.

The flow's own report after extraction, with capacitance scaled by 1.12
at the slow corner and 0.88 at the fast one, is below.

.. code-block:: text

   scene       setup WNS       TNS  hold WNS       TNS
   func_slow      -0.273    -2.878     0.117     0.000
   func_fast       1.999     0.000     0.046     0.000
   shift_slow      4.023     0.000     0.117     0.000
   shift_fast      5.494     0.000     0.046     0.000

Sign-off (slack, electrical, clocks and antenna) read this layout 0.11 ns
better than the flow did.

==========================  =====================  =====================
Check                       Run 003                Run 005
==========================  =====================  =====================
setup, func, slow           -1.285 ns, 127 ends    -0.163 ns, 9 ends
hold, all modes             -0.768 ns              pass
electrical                  5 items fail           pass
antenna                     not run                pass
clocks                      pass                   pass
==========================  =====================  =====================

The nine failing ends are in ``u_deramp0`` (``i_sin``, ``q_cos``), whose
cells also straddle the north inner SRAM row. The repair margin is raised
to cover the slow corner's capacitance scale in run 006. The global route
still exceeds its adjusted capacity by 89 tracks in the gaps between the
macros, which the detailed router absorbed.
