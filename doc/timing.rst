..
   ============================================================================
   timing.rst  --  timing summary of the azdec hard macro
   ============================================================================

==========================================
azdec: Timing Summary of the Hard Macro
==========================================

1. Layout and runs
==================

Sections 1 to 6 give release 1.0's layout at 155 MHz. Release 2.0's layout,
signed off at 155 and 175 MHz, is in section 7.

The figures are for the routed layout of commit 9c9c7bc. Run 011 (commit
31e70b0) is a sign-off run on the same layout, since the DEF it read has the
same SHA-256 (6e3e4bb6...) as the one that ``make route`` builds at 9c9c7bc.
It ran the slack, clocks, electrical, routing, antenna and placement checks
with the SDCs in constraints/, and all six passed. The whole sign-off of the
same layout (run 012) gave the same worst slacks.

The sign-off reports worst slacks, clock arrivals and port skew but no TNS and
no slack per interface. Those figures come from a router session for each
mode and corner on the same database (6_final.odb), with the
hand-off SDC of that mode and run 011's extracted parasitics. The session
stops if any driver with a load has no parasitics. The script is
``checks/timing_summary.tcl`` and ``make timing-summary`` runs it.

The runs are listed below.

===================  ========  ==================================================
Run                  Commit    Constraints and parasitics
===================  ========  ==================================================
run 011              31e70b0   constraints/azdec_MODE.sdc, its own extraction
run 011, own timing  9c9c7bc   hand-off SDC of the mode (views/azdec_MODE.sdc),
                               run 011's parasitics of the corner
===================  ========  ==================================================

Both modes are timed at every corner with 5% on-chip variation (derates of
0.95 early and 1.05 late on cells and nets). The clocks are given below.

=====  ==========  ===========  ==================  =================
Mode   Clock       Period, ns   Setup uncertainty   Hold uncertainty
=====  ==========  ===========  ==================  =================
func   clk_core    6.45         0.194 ns            0.050 ns
func   clk_reg     20.0         0.600 ns            0.050 ns
shift  clk_core    40.0         1.200 ns            0.050 ns
shift  clk_reg     40.0         1.200 ns            0.050 ns
=====  ==========  ===========  ==================  =================

2. Slack
========

The table gives the worst slack of run 011 and the total negative slack of
run 011, own timing. Setup includes the recovery and output checks, and hold
includes the removal and output checks. No endpoint fails in either run.

=====  ===============  ===========  ==========  ==========  =========
Mode   Corner           Setup WNS    Setup TNS   Hold WNS    Hold TNS
=====  ===============  ===========  ==========  ==========  =========
func   slow_1p08V_125C  +0.175 ns    0           +0.174 ns   0
func   typ_1p20V_25C    +1.487 ns    0           +0.159 ns   0
func   fast_1p32V_m40C  +2.040 ns    0           +0.074 ns   0
shift  slow_1p08V_125C  +4.145 ns    0           +0.174 ns   0
shift  typ_1p20V_25C    +5.043 ns    0           +0.159 ns   0
shift  fast_1p32V_m40C  +5.548 ns    0           +0.074 ns   0
=====  ===============  ===========  ==========  ==========  =========

At the slow corner in ``func`` the worst setup slack is a recovery check, from
``u_rst_core_sync.stage[1]`` to the reset pin of ``u_axis_in.out_user``. The
worst register-to-register setup is +0.213 ns in the multiplier of
``u_polyphase0``. At the typical and fast corners, and in ``shift`` at every
corner, the worst setup path starts at ``m_axis_tready``. The worst hold path
at the fast corner is a scan connection, from
``u_seed.g_recursion[2].rr_second[10]`` to the SCD pin of
``u_deramp0.control[3][0]``. The router session agrees with run 011 within
4 ps on every worst slack.

3. Clocks
=========

Latency is taken at each register clock pin midway between its early and late
arrival, so the derates do not count as skew. Skew is the spread of that
latency over the flops of the clock (10,360 on ``clk_core`` and 83 on
``clk_reg``). The 24 SRAM clock pins are listed apart, because they are
balanced to arrive ahead of their read-data registers. The clock trees are
the same in both modes, and so are these figures.

==========================  ===============  ===============  ===============
Run 011, own timing         slow_1p08V_125C  typ_1p20V_25C    fast_1p32V_m40C
==========================  ===============  ===============  ===============
clk_core flops, min         1.695 ns         1.070 ns         0.716 ns
clk_core flops, mean        1.765 ns         1.126 ns         0.761 ns
clk_core flops, max         1.865 ns         1.201 ns         0.818 ns
clk_core flops, skew        0.170 ns         0.131 ns         0.102 ns
clk_core SRAM pins, min     1.491 ns         0.951 ns         0.637 ns
clk_core SRAM pins, max     1.610 ns         1.026 ns         0.692 ns
clk_reg flops, min          1.718 ns         1.079 ns         0.735 ns
clk_reg flops, mean         1.721 ns         1.081 ns         0.737 ns
clk_reg flops, max          1.725 ns         1.083 ns         0.740 ns
clk_reg flops, skew         0.007 ns         0.005 ns         0.005 ns
==========================  ===============  ===============  ===============

Run 011 gives the same mean arrivals (1.765, 1.125 and 0.761 ns for
``clk_core``). Its skew over the registers that take or drive a port is given
below, with a limit of 0.5 ns in ``func`` and 1.2 ns in ``shift`` for
``clk_core``, and 0.6 ns and 1.2 ns for ``clk_reg``. The clock slew is at
most 69.7 ps at the typical corner, against a limit of 150 ps.

==========================  ===============  ===============  ===============
Run 011, port skew          slow_1p08V_125C  typ_1p20V_25C    fast_1p32V_m40C
==========================  ===============  ===============  ===============
func, clk_core (406 regs)   0.063 ns         0.043 ns         0.028 ns
func, clk_reg (75 regs)     0.005 ns         0.003 ns         0.003 ns
shift, clk_core (30 regs)   0.084 ns         0.053 ns         0.039 ns
shift, clk_reg (2 regs)     0.002 ns         0.002 ns         0.002 ns
==========================  ===============  ===============  ===============

4. Port budgets
===============

The SDCs in constraints/ set each port delay as a share of the period,
counted from the mean clock arrival at the registers. The hand-off SDCs hold
the same budgets as numbers against a reference pin, the register whose
arrival is nearest that mean at all three corners:
``u_deramp0.q_sin[2][14]$_DFF_PP0_/CLK`` for ``clk_core`` and
``u_reg_port.read_data[0]$_DFFE_PP0P_/CLK`` for ``clk_reg``. Every minimum
delay is 0. Each input is driven by sg13g2_buf_4 and each port carries
10 fF.

The inputs of the input stream are ``s_axis_tdata``, ``s_axis_tvalid``,
``s_axis_tlast`` and ``s_axis_tuser``, and its output is ``s_axis_tready``.
The output stream has ``m_axis_tready`` as input and the other ``m_axis_*``
ports as outputs. The register port takes ``reg_req``, ``reg_we``,
``reg_addr`` and ``reg_wdata`` and drives ``reg_ack`` and ``reg_rdata``. The
budgets and the worst slack of each interface in run 011, own timing are
given below, as slow / typical / fast.

=====  =================  ========  =============  ========================  =====================
Mode   Interface          Clock     Max delay, ns  Setup slack, ns           Hold slack, ns
=====  =================  ========  =============  ========================  =====================
func   input stream in    clk_core  2.58 (40%)     1.311 / 2.219 / 2.737     0.367 / 0.212 / 0.111
func   input stream out   clk_core  2.58 (40%)     2.985 / 3.252 / 3.399     0.417 / 0.235 / 0.135
func   output stream in   clk_core  3.225 (50%)    0.504 / 1.488 / 2.040     0.384 / 0.216 / 0.117
func   output stream out  clk_core  3.225 (50%)    1.929 / 2.365 / 2.612     0.315 / 0.176 / 0.098
func   register port in   clk_reg   9.0 (45%)      8.487 / 9.272 / 9.706     0.462 / 0.260 / 0.144
func   register port out  clk_reg   9.0 (45%)      8.885 / 9.502 / 9.853     0.498 / 0.284 / 0.163
shift  scan_in            clk_core  20.0 (50%)     16.972 / 17.729 / 18.155  0.331 / 0.182 / 0.086
shift  scan_out           clk_core  20.0 (50%)     14.970 / 16.570 / 17.458  1.347 / 0.716 / 0.417
=====  =================  ========  =============  ========================  =====================

Both shift budgets count from the ``clk_core`` reference pin, also for chain
15, whose flops are on ``clk_reg``. This is correct because the tester drives
both clock pins from one shift clock.

The endpoint list of run 011 (timing/MODE/CORNER/sta.tsv), taken with the
SDCs in constraints/, gives the same input slacks within 2 ps. Its output
slacks are 0.005 to 0.17 ns higher. The difference lies in the timers and
not in the SDCs. For an output check the router takes the reference pin's
arrival early for setup and late for hold, with 55 ps of reconvergence
credit. The sign-off's open timer takes it the other way round, with no
credit. The open timer on run 011's database with the hand-off SDC gave
+2.051 ns for ``m_axis_tdata[51]`` at the slow corner, where the router gives
+1.929 ns. The tables give the lower figures of the router.

5. Exceptions
=============

The exceptions of each mode are listed below with the reason that their SDC
gives and, for a bound, its worst slack in run 011, own timing (slow /
typical / fast). Neither mode sets a multicycle path, a clock group or a
disabled arc.

=====  ===========================  ===================  ====================================  =======================
Mode   Objects                      Exception            Reason given in the SDC               Slack, ns
=====  ===========================  ===================  ====================================  =======================
func   scan_en, scan_mode           case analysis 0      scan shift and the reset bypass are
                                                         off in functional mode
func   from scan_in                 max delay 6.45 ns,   the chains shift only in shift mode,  4.780 / 5.463 / 5.855
                                    no hold check        where the scan ports have their
                                                         budgets, and no port is left untimed
func   to scan_out                  max delay 6.45 ns,   as for scan_in                        2.815 / 4.353 / 5.198
                                    no hold check
func   from rst_core_n, rst_reg_n   max delay 6.45 ns,   the resets are asserted               4.988 / 5.562 / 5.876
                                    no hold check        asynchronously, and their release
                                                         is resynchronized by two-flop
                                                         synchronizers in each domain
func   clk_reg to clk_core          max delay 6.45 ns,   the register port toggles cross       0.924 / 3.117 / 4.352
                                    no hold check        through two-flop synchronizers, and
                                                         the held buses settle before the
                                                         synchronized toggle is used
func   clk_core to clk_reg          max delay 6.45 ns,   as above, and the clocks are          4.697 / 5.412 / 5.807
                                    no hold check        asynchronous
shift  scan_en, scan_mode           case analysis 1      every flop shifts and every clock
                                                         gate is open
shift  rst_core_n, rst_reg_n        case analysis 1      the reset pins drive the flops
                                                         directly in test mode and must stay
                                                         released while the chains shift
shift  from stream and register     max delay 6.45 ns,   the streams and the register port     4.145 / 5.043 / 5.548
       inputs                       no hold check        have no budget in shift mode, and no
                                                         port is left untimed
shift  to stream and register       max delay 6.45 ns,   as above                              4.946 / 5.558 / 5.906
       outputs                      no hold check
=====  ===========================  ===================  ====================================  =======================

Every max delay is set with ``-ignore_clock_latency``. In ``shift`` the two
clocks have no crossing bound, because the tester drives both clock pins from
its one shift clock and the domains are timed as synchronous.

6. Reproduction
===============

The router sessions of run 011, own timing were run as below. All six take
about 10 s together. The self-test cuts the slow SPEF after 1,000 nets and
passes only if the summary then stops.

::

    make timing-summary timing-summary-test SIGNOFF_PARASITICS=SIGNOFF_OUT/parasitics

Each session writes MODE_CORNER.tsv with the figures above, and beside it the
router's latency, skew, setup and hold reports.

7. Version 2 (ECO 1)
====================

ECO 1 adds 314 cells to the routed layout of release 1.0 and moves none
(doc/integration.rst, section 8). The clocks, constraints and exceptions are
those of release 1.0. The worst slacks of the whole sign-off of the ECO's
layout (run 017) are listed below against the release's (run 011). No
endpoint fails.

=====  ===============  ===========  ===========  ==========  ==========
Mode   Corner           Setup WNS,   Setup WNS,   Hold WNS,   Hold WNS,
                        release 1.0  ECO 1        release     ECO 1
                                                  1.0
=====  ===============  ===========  ===========  ==========  ==========
func   slow_1p08V_125C  +0.175 ns    +0.139 ns    +0.174 ns   +0.173 ns
func   typ_1p20V_25C    +1.487 ns    +1.363 ns    +0.159 ns   +0.162 ns
func   fast_1p32V_m40C  +2.040 ns    +1.970 ns    +0.074 ns   +0.075 ns
shift  slow_1p08V_125C  +4.145 ns    +3.930 ns    +0.174 ns   +0.173 ns
shift  typ_1p20V_25C    +5.043 ns    +4.919 ns    +0.159 ns   +0.162 ns
shift  fast_1p32V_m40C  +5.548 ns    +5.477 ns    +0.074 ns   +0.075 ns
=====  ===============  ===========  ===========  ==========  ==========

The release run of a clean checkout (run 018) gave the same slacks on
both layouts. Setup WNS here counts the recovery checks too: release 1.0's
+0.175 ns at the slow corner is the recovery of the core reset
synchronizer's output, and its worst ``func`` setup path has +0.213 ns
(run 018); on ECO 1 the worst is a setup path.

The new worst setup path at the slow corner in ``func`` runs from the
reramp's output registers through the copy of the round-half-even increment
that decides saturation to ``u_out.head_saturated``. The read-data level
added in front of ``rdata_q`` lies on the crossing bound of 6.45 ns from the
register port's held address and was repaired on the ECO's extracted wires
(runs/015_eco_stage.rst, run c).

8. Release 2.0 at both grades
=============================

8.1 Slack
---------

Release 2.0's layout (commit 55f21fd, rebuilt unchanged by later commits)
was signed off at both grades in run 022. The worst slacks of the sign-off
at each mode and corner are given below; ``func`` is timed with the grade's
own SDC and ``shift`` with the common one. No endpoint fails.

=====  ===============  ===========  ===========  ===========
Mode   Corner           Setup,       Setup,       Hold (both
                        155 MHz      175 MHz      grades)
=====  ===============  ===========  ===========  ===========
func   slow_1p08V_125C  +0.834 ns    +0.129 ns    +0.294 ns
func   typ_1p20V_25C    +1.633 ns    +1.287 ns    +0.150 ns
func   fast_1p32V_m40C  +2.094 ns    +1.748 ns    +0.052 ns
shift  slow_1p08V_125C  +3.808 ns    +3.808 ns    +0.294 ns
shift  typ_1p20V_25C    +4.537 ns    +4.537 ns    +0.150 ns
shift  fast_1p32V_m40C  +4.955 ns    +4.955 ns    +0.052 ns
=====  ===============  ===========  ===========  ===========

The project's own timing check (``make check-timing``, the router's
extraction with the capacitance scaled by 1.12 at the slow corner and 0.88
at the fast) gives +0.154 ns of setup at 175 MHz and +0.868 ns at 155 MHz at
the slow corner, and +0.093 ns of hold at the fast corner, with no failing
endpoint in either mode.

The timing summary of the router session (``make timing-summary``, the
hand-off SDC of each mode and the sign-off's parasitics of run 022) is
given below, with the worst setup slack of the stream ports (inputs of
the input stream, ``m_axis_tready``, outputs of the output stream). Its worst
slacks agree with the sign-off's within 5 ps.

================  ===============  =========  =========  ========  ==========  ===========
Mode              Corner           Setup WNS  Hold WNS   Inputs    Ready in    Outputs
================  ===============  =========  =========  ========  ==========  ===========
``func``          slow_1p08V_125C     +0.838     +0.294    +1.552      +0.838       +1.846
``func``          typ_1p20V_25C       +1.634     +0.150    +2.396      +1.634       +2.340
``func``          fast_1p32V_m40C     +2.095     +0.052    +2.856      +2.095       +2.605
``func_175mhz``   slow_1p08V_125C     +0.128     +0.294    +1.133      +0.492       +1.500
``func_175mhz``   typ_1p20V_25C       +1.288     +0.150    +1.976      +1.288       +1.994
``func_175mhz``   fast_1p32V_m40C     +1.749     +0.052    +2.436      +1.749       +2.259
``shift``         slow_1p08V_125C     +3.808     +0.294    +3.829      +3.808       +4.607
``shift``         typ_1p20V_25C       +4.537     +0.150    +4.580      +4.537       +5.059
``shift``         fast_1p32V_m40C     +4.955     +0.052    +4.997      +4.955       +5.303
================  ===============  =========  =========  ========  ==========  ===========

8.2 Clocks and SRAM lead
------------------------

The figures below come from the project's timing check at both grades
(identical clocks), midway between early and late arrival. Skew is over all
``clk_core`` flops; the lead is each SRAM's over the mean of its 32 record
registers (specification, section 9.3, budget at least 0.64 ns at the slow
corner). The typical corner is not extracted by the flow, and the
sign-off's ``clocks`` check covers it.

==========================  ===============  ===============
Figure                      slow_1p08V_125C  fast_1p32V_m40C
==========================  ===============  ===============
clk_core flops              10,382           10,382
clk_core latency, mean      2.314 ns         1.007 ns
clk_core latency, min       2.211 ns         0.951 ns
clk_core latency, max       2.455 ns         1.050 ns
clk_core skew               0.244 ns         0.099 ns
SRAM lead, least            0.954 ns         0.358 ns
SRAM lead, greatest         1.760 ns         0.720 ns
port skew, func clk_core    0.135 ns         0.068 ns
port skew, shift clk_core   0.151 ns         0.058 ns
==========================  ===============  ===============

The latency is 0.55 ns above release 1.0's at the slow corner, because the
tree now carries the margin repair and the SRAM lead buffers hang from its
upper nets. Hold at the fast corner (+0.052 ns) stays above the 50 ps of
uncertainty, and the SRAM read data into the record registers keeps its
hold because the macro's fast-corner access (about 1.9 ns) exceeds the
largest lead there (0.720 ns).

8.3 Runs
--------

The runs behind these figures are run 022 (``make signoff
SIGNOFF_FLAGS=--record``, both configurations and the project's own checks
at both grades) and the release run of a clean checkout (run 024), which
rebuilt the same layout.


9. Release 2.1 at both grades
=============================

Release 2.1 adds spare cells and the decap fill to release 2.0's design
and rebuilds placement, clock tree and routes (specification, section 10).
The clocks, constraints and exceptions are release 2.0's. The worst slacks
of the sign-off of run 030 are given below; no endpoint fails.

=====  ===============  ===========  ===========  ===========
Mode   Corner           Setup,       Setup,       Hold (both
                        155 MHz      175 MHz      grades)
=====  ===============  ===========  ===========  ===========
func   slow_1p08V_125C  +0.711 ns    +0.143 ns    +0.291 ns
func   typ_1p20V_25C    +1.626 ns    +1.280 ns    +0.145 ns
func   fast_1p32V_m40C  +2.129 ns    +1.783 ns    +0.049 ns
shift  slow_1p08V_125C  +3.485 ns    +3.485 ns    +0.291 ns
shift  typ_1p20V_25C    +4.365 ns    +4.365 ns    +0.145 ns
shift  fast_1p32V_m40C  +4.875 ns    +4.875 ns    +0.049 ns
=====  ===============  ===========  ===========  ===========

The worst 175 MHz setup path is the read of ``u_ram6`` into its record
register, and the worst 155 MHz path starts at ``m_axis_tready``. The worst
hold path runs from a record register to a scan input of the polyphase
filter. The timing summary of the router session with the hand-off SDCs
and the sign-off's parasitics (``make timing-summary``) gives +0.715,
+0.141 and +3.485 ns of setup at the slow corner in ``func``,
``func_175mhz`` and ``shift``, and +0.049 ns of hold at the fast corner in
each, within 5 ps of the sign-off.

The project's timing check (run 030) gives the clock tree and the SRAM
leads at both corners. Every lead lies inside its window (specification,
section 9.3):

======  ==================  ===========  ===========  ==================
Corner  ``clk_core`` mean   Skew over    SRAM lead    Window
        latency             the flops
======  ==================  ===========  ===========  ==================
slow    2.155 ns            0.299 ns     0.796 to     0.64 to 2.15 ns
                                         1.284 ns
fast    0.873 ns            0.129 ns     0.307 to     0.24 to 0.95 ns
                                         0.538 ns
======  ==================  ===========  ===========  ==================


10. Release 2.2 (ECO 2) at both grades
======================================

Release 2.2 is release 2.1's layout with the metal-only change of ECO 2
(specification, section 11). Clocks, constraints and exceptions are
release 2.1's, and no cell moved, so the clock tree and its latencies are
release 2.1's too. The worst slacks of the sign-off of run 036 are given
below; no endpoint fails, and every figure equals release 2.1's within
1 ps. The release run of a clean checkout (run 045) gave the same worst
setup and hold slacks at both grades.

=====  ===============  ===========  ===========  ===========
Mode   Corner           Setup,       Setup,       Hold (both
                        155 MHz      175 MHz      grades)
=====  ===============  ===========  ===========  ===========
func   slow_1p08V_125C  +0.710 ns    +0.143 ns    +0.291 ns
func   typ_1p20V_25C    +1.626 ns    +1.280 ns    +0.145 ns
func   fast_1p32V_m40C  +2.129 ns    +1.783 ns    +0.049 ns
shift  slow_1p08V_125C  +3.484 ns    +3.484 ns    +0.291 ns
shift  typ_1p20V_25C    +4.364 ns    +4.364 ns    +0.145 ns
shift  fast_1p32V_m40C  +4.875 ns    +4.875 ns    +0.049 ns
=====  ===============  ===========  ===========  ===========

The change's own endpoints are given below (sign-off, run 036). The read
data register ends the crossing from the held address, bounded at one
core period. By the ECO stage's own timing at 175 MHz its worst setup
went from +0.340 ns on release 2.1 to +0.285 ns, because the change's
address decode taps the deep paths' nets, through buffers beside their
drivers (run 035); the sign-off reads +0.358 ns.

==============================  ===========  ===========  ===========
Endpoint                        Setup,       Setup,       Hold, fast
                                155 MHz      175 MHz      corner
==============================  ===========  ===========  ===========
``rdata_q[7:0]``                +1.094 ns    +0.358 ns    +0.236 ns
SHORT_COUNT's flops (D)         +1.431 ns    +0.717 ns    +0.314 ns
SHORT_COUNT's flops (RESET_B)   --           +1.477 ns    --
==============================  ===========  ===========  ===========

The timing summary of the router session with the hand-off SDCs of release
2.2's views and the 155 MHz sign-off's parasitics (``make
eco-timing-summary``) gives +0.715, +0.140 and +3.485 ns of setup at the
slow corner in ``func``, ``func_175mhz`` and ``shift``, and +0.049 ns of
hold at the fast corner in each, within 5 ps of the sign-off.

11. Release 2.3 (ECO 3) at both grades
======================================

Release 2.3 is release 2.2's layout with the metal-only change of ECO 3
(specification, section 12). Clocks, constraints and exceptions are
release 2.2's; no cell moved, so the clock tree and its latencies are
release 2.2's too. The change's new timing arcs are the clear of the
toggles and the held read data from each end's reset synchronizer, which
falls under the clock-to-clock bound of one core period where it crosses
(section 6) and is a recovery check of its own clock otherwise, and the
held bus select through a spare mux2 on ``clk_reg``. The worst slacks of
the sign-off of run 049 are given below; no endpoint fails. The release run
of a clean checkout (run 051) gave the same worst setup and hold slacks at
both grades.

=====  ===============  ===========  ===========  ===========
Mode   Corner           Setup,       Setup,       Hold (both
                        155 MHz      175 MHz      grades)
=====  ===============  ===========  ===========  ===========
func   slow_1p08V_125C  +0.710 ns    +0.143 ns    +0.291 ns
func   typ_1p20V_25C    +1.626 ns    +1.280 ns    +0.145 ns
func   fast_1p32V_m40C  +2.129 ns    +1.783 ns    +0.049 ns
shift  slow_1p08V_125C  +3.484 ns    +3.484 ns    +0.291 ns
shift  typ_1p20V_25C    +4.364 ns    +4.364 ns    +0.145 ns
shift  fast_1p32V_m40C  +4.875 ns    +4.875 ns    +0.049 ns
=====  ===============  ===========  ===========  ===========

By the ECO stage's own timing at 175 MHz (run 048) the worst setup of the
read data register, which ends the crossing from the held address, went
from +0.285 ns to +0.273 ns. The change's clear paths have over 1 ns to
spare by the stage's estimate before the route (the recovery check of
``held_rdata[20]``, +1.300 ns), and the sign-off's slack check passes on
every endpoint.

