..
   ============================================================================
   030_signoff_release_2_1.rst  --  sign-off of release 2.1 at both grades
   ============================================================================

===============================================
Run 030: Sign-off of release 2.1 at both grades
===============================================

The layout of run 029 with the decap fill (commit 0ae8994, DEF md5
ab1905cf...) was signed off in the project's folder with ``make signoff
SIGNOFF_FLAGS=--record`` (10 jobs, the two configurations one after the
other, each followed by the project's own checks and drop estimate). The
views and their checks ran on the same layout beside the first
configuration. The figures were recorded in runs/signoff.csv and committed
as 9be84c0, which the release run (run 031) builds.

.. code-block:: text

   SIGNOFF PASS azdec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS azdec_175mhz: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   setup/func/slow_1p08V_125C  0.71078 ns, m_axis_tready to u_out.m_axis_tdata[60]          (155 MHz)
   setup/func/slow_1p08V_125C  0.14349 ns, u_ram6 A_DOUT[0] to u_psum.g_lane[1].record[0]   (175 MHz)
   hold/func/fast_1p32V_m40C   0.048768 ns, u_psum.g_lane[1].record[76] to u_polyphase1.out_truncated[42]/SCD

With the spare cells in the netlist, ``structure``, ``electrical`` (fanout of
the tie cells included), ``equiv``, ``rtl``, ``lvs``, ``constrained`` and
``crossings`` passed at both grades; no spare needed an entry of its own.
The own checks passed at both grades: the scan shift simulation ran all 16
chains at their layout length (longest 701, the spare flops among them),
the floorplan check held the spare set, and the timing check found the
SRAM leads inside their windows at both corners. The excerpts are in
``030_signoff/signoff_summary.txt``, ``030_signoff/own_checks.txt`` and
``030_signoff/view_checks.txt``.

The figures against release 2.0 (run 022) are listed below.

=============================================  =====================  =====================
Figure                                         Release 2.0 (run 022)  Release 2.1 (run 030)
=============================================  =====================  =====================
setup, func, slow corner, 155 MHz              +0.834 ns              +0.711 ns
setup, func, slow corner, 175 MHz              +0.129 ns              +0.143 ns
hold, fast corner, both grades                 +0.052 ns              +0.049 ns
setup, shift, slow corner                      +3.808 ns              +3.485 ns
SRAM lead, slow corner (own check)             0.954 to 1.760 ns      0.796 to 1.284 ns
SRAM lead, fast corner (own check)             0.358 to 0.720 ns      0.307 to 0.538 ns
``clk_core`` latency mean and skew, slow       2.314 ns, 0.244 ns     2.155 ns, 0.299 ns
cell area (sign-off)                           1.780 mm2              1.802 mm2
wire length                                    6.672 m                6.605 m
power, typical corner, 155 / 175 MHz           192.1 / 213.0 mW       193.7 / 214.8 mW
static drop, 155 / 175 MHz (sign-off)          0.125% / 0.141%        0.169% / 0.191%
own drop estimate, 200 um feeds, VDD, 155 MHz  0.189%                 0.152%
=============================================  =====================  =====================

The worst 175 MHz path is now the read of ``u_ram6``, whose lead of
0.796 ns is the least of the twelve; the leads lie inside the window of
0.64 to 2.15 ns. The worst 155 MHz path is the ``m_axis_tready`` input,
which the grade's port budget sets. Power rose by 1.6 mW at 155 MHz and 1.8 mW at 175 MHz (0.8%), against the
plan's estimate of about 1% for the clock load of the spare flops; the
decap's leakage is 0.02 mW of it. The sign-off's drop rose by 0.04 to 0.05
points at a ``rebuffer`` cell in the west region; the own estimate with the
same feeds fell, so the two disagree on where the worst point lies, and both
are far under the 3% limit.
