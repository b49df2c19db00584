..
   ============================================================================
   design_review.rst  --  faults found in the plan and their cover
   ============================================================================

==========================
azdec: Design Review Table
==========================

1. Scope
========

The plan of the block was reviewed against the requirements before any design
work, by readers who had no part in the plan, in three passes: ordinary
operation, limits, errors and mode changes, and the budgets. A second reading
of the plan later added four cases (R1 to R4). Each row below gives the
failing case, its severity, the fix in the specification or the design, and
the bench run or flow run that covers it. Bench runs are named by their
plusargs (``test=NAME``), flow runs by their record in runs/.

2. Findings
===========

The findings of the first review are listed below.

====  ==========================================  ========  =====================================  ==============================
No.   Failing case                                Severity  Fix                                    Covered by
====  ==========================================  ========  =====================================  ==============================
1     One shared seed multiplier cannot keep up   high      Seeds are stepped across lines by      ``test=short``
      with 64-bin strips: five seed sets need               adder-only recursions; the multiplier  (FIGURE in_msps_short)
      120 of 128 cycles, and 64-bin lines run at            only computes a newly armed set's
      276 to 292 Msample/s.                                 initial values (spec. 4.3).
2     The parameter set and banks switch when     high      Every beat carries its bank, r, slot   ``test=bursts``
      the next TUSER reaches line control while             flags and marks; both banks stay
      beats of the last burst are still ahead of            selectable at every stage (spec. 8).
      the filter, so its last output line takes
      the new taps.
3     Each burst start waited up to 24 cycles     medium    First-line and first-output seeds are  ``test=bursts``,
      for the first line's seeds.                           computed at commit; TUSER waits only   ``test=workload``
                                                            while BUSY (spec. 5.3).
4     The register handshake breaks under a       high      Each end is cleared by its own reset   ``test=reset_core``,
      reset of one domain alone: a core reset               at once and by the other through a     ``test=reset_reg``,
      replays the last write, a reg reset starts            two-flop synchronizer on its own       ``test=reset_both``,
      an access that nobody made.                           clock. The toggles and the held read   reset bench
                                                            data are cleared only while both ends
                                                            are held, and the held request is
                                                            frozen while the front end is held
                                                            (spec. 3.2, 6.2).
5     The strip length was unchecked: 16 bins     medium    Only even values 64 to 512 are         ``test=strip``
      make read and write-back meet, 514 wraps              accepted; others are refused and set
      the address, odd values fail every line.              STRIP_LEN_ERR (interface 3.5).
6     Swapping banks at every activation brings   medium    The armed set names its bank           ``test=registers``,
      back the set before last after a commit               (interface 3.4).                       ``test=bursts``
      that changes only k0.
7     A long line swallows the next burst's       medium    TUSER always starts a burst on its     ``test=malformed``
      TUSER as an excess beat.                              beat; a line in progress closes as
                                                            ended early (spec. 5.2).
8     The real macro is 0.0963 mm2, not 0.07, so  high      Real macro size in the floorplan;      floorplan report of the
      the first outline gave 68 to 78% of the               utilization defined as cell area over  placed run (runs/)
      free area to cells.                                   core less macros and halos.
9     A 100 um channel between macro rows could   high      Both rows of a strip face one channel  density and congestion maps
      not hold the outer slots' multipliers, and            of about 230 um holding the lane's     of the placed run (runs/)
      the sum buses had to cross a macro row.               filter and read-modify-write logic.
10    The area estimate ignored the flops' size,  medium    Flops budgeted by unit; output buffer  first synthesis report
      and the output buffer was sized for every             of about 4 entries with a threshold    (runs/)
      beat in flight (about 1,800 flops).                   set by the ``advance`` latency.
m1    The SRAM write mask was left open.          minor     B_BM tied to all ones in               every bench run (any stale
                                                            ``azdec_psum_ram``.                    bit breaks the sums)
====  ==========================================  ========  =====================================  ==============================

3. Second reading
=================

The four cases of the second reading are listed below.

====  ==========================================  ========  =====================================  ==============================
No.   Failing case                                Severity  Fix                                    Covered by
====  ==========================================  ========  =====================================  ==============================
R1    A line that ends early (TLAST after 4       high      Line control completes an early line   ``test=malformed``
      beats of a 64-bin strip) lets the next                with zero-valued pairs while the
      line read address 0 before its write-back,            input is stalled, so every line
      loses the short line's sum and leaves                 visits every pair in order
      pairs 4 to 31 unvisited, so stale sums                (spec. 5.2).
      leak into later outputs.
R2    Seeds stepped across lines in 40 bits       high      Seed terms and recursions carry 60     model/check_phase_error.py
      drift by a growing error in E: 0.067                  bits, the longest burst is 4,096
      cycle at bin 511 after 1,500 lines and                lines, and the phase error is bounded
      0.5 cycle after 4,096; a model with the               by 2^-19 cycle and checked against
      same recursions hides it.                             exact evaluation (spec. 4.9).
R3    A reset of one domain clears the request    high      Assertion and release of each reset    ``test=reset_reg``,
      toggle, whose change and the reset reach              reach the other end through a          ``test=reset_core``,
      the other domain a cycle apart, so the                two-flop synchronizer, received        reset bench
      core repeats the last commit, or the                  toggles pass two more flops, and the
      return toggle acknowledges a lost                     toggles are cleared only while both
      request.                                              ends are held (spec. 3.2, 6.2).
R4    After a core reset in mid-burst the reader  medium    After a core reset every beat is       ``test=malformed``,
      goes on without TUSER, and the next TUSER             dropped until a TUSER finds a          ``test=reset_core``
      can arrive before the parameters are                  committed set; DROPPED reports it
      reloaded.                                             (spec. 5.2, interface 3.6).
====  ==========================================  ========  =====================================  ==============================

4. Found sound on paper
=======================

The slow-corner estimates of the SRAM read path, the phase loop, ``advance``,
the multipliers and the ports, the phase recursion algebra, the slot schedule,
the record layout, the read data held while stalled, the pin counts and a first
IR-drop estimate were worked through on paper and not measured. Each stays open
until a placed or signed-off run shows it.

5. Reset coverage
=================

The resets of findings 4 and R3 are covered by two benches. The runs
``test=reset_core``, ``test=reset_reg`` and ``test=reset_both`` of the
top-level testbench reset the block during stream traffic and hold register
accesses across resets at delays stepped by 20 ns. The reset testbench
(``tb/azdec_reset_tb.sv``) asserts each reset alone and both together, for
exactly the minimum reset of the clock rates, in every ``clk_reg`` cycle and
every ``clk_core`` cycle from the raise of ``reg_req`` to the fall of
``reg_ack``. It does so for reads and writes at eight phases spread over the
``clk_core`` period, from a random two-state start, with random legal values
loaded into every register and an output beat held by back-pressure. The
clock periods and the reset length are plusargs (``+core_period_ps``,
``+reg_period_ps``, ``+reset_ns``). The reset defaults to the minimum of the
periods, and a shorter one stops the bench with an error.

``make reset-bench`` runs it at 155 MHz and 50 MHz. ``make reset-bench-rates``
runs it at the six pairs of rates of the specification's reset table, each at
the minimum that the rule of section 3.2 gives, rounded up to the next ns, and
fails a pair whose minimum differs from the table. The register port of the
frozen RTL, which releases 2.1 and 2.2 carry, fails the bench
(``make reset-bench-frozen``): a core reset clears ``reg_ack`` between
``clk_reg`` edges. The mended port of ECO 3 passes it at the six pairs
(``make eco3-reset-bench-rates``).

The port check (``tb/azdec_reg_port_reset_tb.sv``, ``make
eco3-reset-port-check``) runs the register port alone with 400 random resets
of either pin or both at each of the six pairs, and checks the rules of
specification 3.2 on the port's own nets: each end's reset changes only at a
rising edge of its clock or an edge of its own pin, the other pin clears it
by the third rising edge of its clock, the request toggle keeps its value in
a front end reset until the core end is cleared, the return toggle and the
held read data keep theirs in a core end reset until the front end is
cleared, and the held request keeps its value while the front end is in
reset.

``make eco3-reset-negative`` plants eight faults in copies of the mended
register port, and each must fail the reset bench or the port check. Two
clear one end at once by the other domain's pin, as the frozen port does,
and the bench must fail on the end's output changing between its clock edges
(the core's access strobe at ``rst_reg_n``, ``reg_ack`` and ``reg_rdata`` at
``rst_core_n``). Two leave one end uncleared by the other pin. One clears the
toggles and the held read data by either end alone, and one by the front
end alone, the mutant that the sign-off's mutant run at 175 MHz left alive
(run 049). One lets the held
request follow the pins while the front end is in reset, and the bench must
fail on an access that was not requested, at 25 MHz and 50 MHz. The last
sends the request across as a one-cycle ``clk_reg`` pulse instead of a
toggle, also at 25 MHz and 50 MHz, the only pair of the table at which
``clk_core`` can miss the pulse. It is a crossing fault, caught by an access
without reset. The reset bench alone misses the uncleared core end and the
toggles cleared by either end or by the front end alone (runs 048 and
049): the synchronizers' latency keeps them from changing what its master
sees in zero delay, and only the port check's rules catch them.

The table below gives the run that covers each reset case.

==================================================  ==================================
Reset case                                          Covered by
==================================================  ==================================
Beats in flight lost at a core reset, bursts        ``test=reset_core``,
restarted after it                                  ``test=reset_both``
Datapath carries on through a register reset        ``test=reset_reg``,
                                                    reset testbench (held output beat)
Reset longer than the minimum (300 to 400 ns)       ``test=reset_core``,
                                                    ``test=reset_reg``,
                                                    ``test=reset_both``
Minimum reset in every cycle of an access, at       reset testbench, six pairs of
``clk_core`` 25, 155 and 175 MHz and ``clk_reg``    rates (table below)
25 and 50 MHz, eight phases
``s_axis_tready`` and ``m_axis_tvalid`` low         reset testbench (from the
during a core reset, ``reg_ack`` low during a       assertion on), top-level runs
register reset                                      (from the fourth ``clk_reg`` edge)
``reg_ack`` low from the third ``clk_reg`` edge     reset testbench, top-level runs
of a core reset, and high before it only for an     (from the fourth edge)
access performed before the assertion
Access strobe unchanged at the assertion of         reset testbench
``rst_reg_n`` alone, ``reg_ack`` and
``reg_rdata`` unchanged at the assertion of
``rst_core_n`` alone
Request lowered in the reset: never acknowledged    reset testbench
and not performed after it
Request held through the reset: performed and       reset testbench,
acknowledged once after it                          ``test=reset_core``,
                                                    ``test=reset_reg``,
                                                    ``test=reset_both``
Access in the first ``clk_reg`` cycle after the     reset testbench (write and read
reset                                               back, or read of ID),
                                                    ``test=reset_core``
Register map at reset values after a core reset     reset testbench (every register),
                                                    top-level runs (registers read)
Register map unchanged by a register reset          reset testbench (every register)
Last access or commit not repeated by a reset       ``test=reset_reg`` (W1C),
                                                    ``test=reset_core`` (commit)
==================================================  ==================================

The results of ``make reset-bench-rates`` with seed 1 are listed below. Every
pair passes. The cycles are those of an access in which a reset is asserted,
which change with the ratio of the clocks.

=============  ============  =======  ======  ===============  ================  ========
``clk_core``   ``clk_reg``   Reset    Cases   ``clk_reg``      ``clk_core``      Run time
                                              cycles           cycles
=============  ============  =======  ======  ===============  ================  ========
155 MHz        50 MHz        250 ns   5,904   0 to 9           1 to 31           38 s
25 MHz         50 MHz        540 ns   4,248   0 to 19          1 to 10           10 s
155 MHz        25 MHz        419 ns   9,342   0 to 8           1 to 56           116 s
25 MHz         25 MHz        720 ns   4,032   0 to 13          1 to 14           13 s
=============  ============  =======  ======  ===============  ================  ========

The four pairs take about 3 minutes in all, each at all eight phases. Rates
between the pairs of the table, and a ``clk_reg`` slower than 25 MHz, are not
run. The input stream stays idle throughout. The register map is loaded
directly rather than through the port, and compared with the design's
registers by their hierarchical names.

6. ECO 1
========

ECO 1 adds the saturation count (interface document, section 3.7) as a
functional ECO on the routed layout of release 1.0. Its plan was read against
the requirements and the sign-off's rules for an ECO, which gave E1 to E5.
The detailed plan (the new rows of the interface document and the steps of
the ECO stage) was then reviewed once more by a reader who got only the
requirements, the specification and that plan, which gave E6 to E15. The
findings and their cover are listed below.

====  ==========================================  ========  =====================================  ==============================
No.   Failing case                                Severity  Fix                                    Covered by
====  ==========================================  ========  =====================================  ==============================
E1    The bench has twelve runs, the most that    high      The new cases go into existing runs.   ECO sign-off ``bench`` with
      the sign-off allows, so new runs for                                                         its twelve runs
      saturation, clears and the hold fail
      ``bench``.
E2    The hold at 0xFFFF needs at least 262,140   medium    A bench of the project's own makes     ``make saturation-bench``
      input beats, seven times all twelve runs              its stimulus, on the RTL and the       and its netlist and negative
      together.                                             ECO's netlist, in CI.                  runs
E3    A new flop on the nearest leaf can be the   high      Each new flop takes an ungated         ``electrical``, ``equiv``,
      ninth sink of a leaf, or sit behind                   ``clk_core`` leaf with room, or a new  ``frozen``; scan shift and
      another stage's clock gate and miss counts            leaf buffer; new flops join            targets checks; stress run
      while ``advance`` is low; the nearest                 ``clk_core`` chains only.              (transfer as tready rises)
      chain can mix clocks.
E4    Resizing a start cell moves it, and         medium    Only new cells are placed, on fill     ``frozen`` (cells_moved 0)
      ``[frozen]`` placement fails.                         sites; no start cell is resized.
E5    Copying the whole read-data mux changes     medium    The released mux stays a kept net,     ECO log (nets rerouted),
      725 nets, the tap nets among them.                    with the new bits chosen behind it.    ``equiv``
E6    The new read level, chosen by address       high      Every new term is chosen only while    ``equiv``, ``crossings``,
      without the access strobe, would change               ``access`` is high; ``rdata_q`` holds  registers run
      ``rdata_q`` while its value crosses to                otherwise, as released.
      ``clk_reg``.
E7    The saturation flag depends on every bit    high      No net of the start layout carries     ECO log: 301 new cells, 462
      of the value before rounding, so its cone             the per-sample flag, so the cone is    nets; goals set from that
      reaches about 84 register outputs, over               copied in full and the goals were set  dry run before the first
      the plan's goal of 150 nets and 250 cells.            from a dry run of the ECO stage.       sign-off run
E8    A clock gate inferred by synthesis would    medium    Synthesis infers no clock gates; the   ECO stage stops on a new flop
      hold an enable outside the copied                     ECO stage stops if a new flop is not   off ``clk_core``; ``equiv``
      next-state cone.                                      clocked by ``clk_core`` itself.
E9    New loads on ``scan_en``, clock leaves and  medium    Every new pin joins a tree net with    ECO stage (stops on a net over
      reset nets can exceed the fanout limit of             room, else a buffer takes a load of    8 loads); ``electrical``
      8; the reset hookup was not stated.                   the full net; resets come from the
                                                            start's reset tree after the test
                                                            bypass.
E10   New shift paths get no hold repair in       medium    Repair times both modes at both        ``slack`` in shift mode; scan
      shift mode, and a chain successor on a                corners; the chain is entered between  shift check on the ECO layout
      gated leaf can be clocked late.                       two flops on ungated leaves, never at
                                                            a synchronizer.
E11   Removing and refilling every fill cell      medium    Fill is removed only under new cells   ECO log; ``frozen`` except
      renames fill and spoils the counts.                   and refilled in the gaps; fill counts  list
                                                            are kept apart from logic counts.
E12   No antenna repair, stale parasitics on      medium    Antennas are checked after routing;    ``antenna``, ``slack``;
      nets with new pins, and no new views.                 repair runs on the ECO's extracted     views of release 1.1
                                                            wires; views are rebuilt from the
                                                            ECO's layout.
E13   The count rule at 0xFFFF with a clear in    low       Next value: old value or 0 after a     saturation bench (clear at
      the same cycle was ambiguous.                         write, plus 1 for a counted transfer,  0xFFFF), registers run
                                                            holding at 0xFFFF (interface 3.7).
E14   262,140 input beats cannot show the hold,   low       The bench runs past 65,535 saturated   ``make saturation-bench``
      since the count first reaches 0xFFFF                  beats and checks the count stays.
      there.
E15   No cases for the first access after each    low       Reset and rounding runs read the new   ``test=reset_core``,
      reset, nor for the rounding ties at                   registers; the rounding run drives     ``test=reset_reg``,
      +32767.5 and -32768.5.                                the ties on both lanes.                ``test=rounding``
====  ==========================================  ========  =====================================  ==============================

8. Release 2.0 (175 MHz grade)
==============================

The plan for the 175 MHz grade (architecture plan, section 12) was reviewed
before it was written down, and its findings G1 to G4 are in the plan. The
detailed plan of the specification, section 9, was then reviewed once more
against the requirements by one reader who was given only the
requirements, the specification and that plan. Both sets of findings are
listed below with their fix and the test or run that covers them.

====  ==========================================  ========  =====================================  ==============================
No.   Failing case                                Severity  Fix                                    Covered by
====  ==========================================  ========  =====================================  ==============================
G1    A 0.4 ns SRAM clock lead leaves the read    high      A written lead budget (specification,  SRAM lead of each SRAM printed
      path 0.04 to 0.11 ns short after the                  9.3) of at least 0.64 ns nominal; the  by the clock tree stage;
      late-derated access; the enables need                 enables get a budget of their own      sign-off ``slack`` and
      +0.31 to +0.97 ns of setup, not less.                 (2.65 ns at a lead of 1.8 ns).         ``clocks`` at 175 MHz
G2    One more stage per multiplier and a         medium    Flops counted by unit at the first     run 020 (no stage added,
      separate round stage need 2,200 to 3,400              synthesis; utilization, channel        10,465 flops); run 021 (67.7%
      flops and crowd the polyphase channels.               density and overflow checked before    placed, channels 66.9% and
                                                            the outline is reused.                 69.6%); channel-density check
G3    A registered ``m_axis_tready`` loses or     medium    ``m_axis_tready`` stays unregistered;  locked bench with random
      repeats a beat.                                       its load is cut only if its path       output back-pressure;
                                                            fails.                                 sign-off ``slack`` on the
                                                                                                   output stream at 175 MHz
G4    The output buffer's threshold must shrink,  low       Depth at least threshold plus beats    specification, 9.2 (no added
      not grow, with each cycle of ``advance``              in flight; the threshold stays at 3    ``advance`` latency); locked
      latency.                                              or more (S4).                          bench back-pressure runs
S1    The claim that no stage is needed rests on  high      Slack, failing endpoints and overflow  runs 020 and 021 and the
      one placement with ideal clocks, which                are recorded after the clock tree,     sign-off at 175 MHz; fallback
      still failed by 0.063 ns on 3 endpoints.              global and detailed routing; the       and the three-attempt rule in
                                                            fallback (a stage per multiplier and   the specification, 9.2
                                                            at the polyphase to psum boundary)
                                                            returns to review.
S2    0.6 ns of nominal lead is short once the    high      The lead is sized from the placed      lead of each SRAM at the slow
      derates take 5% of it and 10% of the                  miss and the derates: at least 0.64    corner after routing, checked
      unshared SRAM branch; the first placement             ns nominal, built per SRAM from the    by ``make check-timing``
      missed by 0.647 ns.                                   record registers' arrival.             (run 022); sign-off ``slack``
                                                                                                   on the 384 record registers
S3    The lead's cost to the SRAM inputs was      medium    The input budget counts the derated    sign-off ``slack`` on every
      taken nominally, and ``advance`` reaches              lead; ``advance`` keeps one cycle and  SRAM input and clock-gate
      the enables across the die.                           its loads get buffer trees in layout.  enable at 175 MHz
S4    Lowering the threshold to 2 for a second    medium    Rule: entries (head included) =        specification, 9.2; locked
      cycle of ``advance`` latency stalls a                 threshold + latency, threshold at 3    bench (steady fill with
      steady fill with ``m_axis_tready`` high.              or more; a new cycle adds an entry.    ``m_axis_tready`` high at
                                                                                                   350.02 Msample/s)
S5    Output port paths and the                   medium    Port budgets are shares of the         sign-off ``constrained`` and
      ``m_axis_tready`` logic have no figure at             period; the paths are judged by the    ``slack`` at 175 MHz
      175 MHz.                                              sign-off at 175 MHz.
S6    The phase loop has no slack figure, and a   medium    Synthesis keeps every register         synthesis flop count (10,465,
      synthesis mode that merges registers would            (register policy keep); no retiming.   run 020); phase loop report
      undo ``p_out`` and ``d_out``.                                                                of the placed stage; ``equiv``
S7    Read to write-back was counted in cycles,   low       Counted in ``advance`` steps: at most  specification, 8 and 9.2;
      which a stall stretches without bound.                8 apart, next read at least 32 later.  locked bench with random
                                                                                                   stalls (``test=stress``)
S8    The lead takes hold from the read data      low       Both directions stated; the fast       sign-off ``slack`` (hold) at
      into the record registers at the fast                 access (about 1.9 ns) covers it.       the fast corner
      corner.
S9    No power or drop at 175 MHz.                medium    Power and drop at both grades, with    sign-off ``power`` and ``ir``
                                                            each grade's sign-off power.           of both configurations; own
                                                                                                   drop estimate at both grades
S10   The sign-off of one layout at two grades    medium    One configuration per grade on one     ``make signoff`` and
      was not described.                                    layout, each with its own SDC and      ``make signoff-release``
                                                            design file.
S11   No tests at the new reset rates or of       low       Reset bench at 175/50 and 175/25 MHz;  ``make reset-bench-rates``;
      throughput at 350 Msample/s.                          throughput from the bench at           ``bench`` of azdec_175mhz
                                                            5.714 ns.
S12   Utilization figures disagreed (1.1% more    low       Utilization given at each stage from   run 020 (67.3% placed); run
      cell area, lower utilization).                        the project's own report.              021
====  ==========================================  ========  =====================================  ==============================


9. Release 2.1 (spare cells)
============================

The plan for the spare cells (architecture plan, section 13) was reviewed
before it was written down, and its findings H1 to H5 are in the plan. The
detailed plan of the specification, section 10, was then reviewed once more
against the requirements by one reader who was given only the requirements
and the specification. Both sets of findings are listed below with their fix
and the test or run that covers them.

====  ==========================================  ========  =====================================  ==============================
No.   Failing case                                Severity  Fix                                    Covered by
====  ==========================================  ========  =====================================  ==============================
H1    The count was sized from area (42           medium    The count is sized region by region    placed and routed figures
      clusters), which misses the 250 um bound,             (54 on the grid, 61 with the zones);   against release 2.0 (run 029);
      and the utilization came from an                      utilization and density are read       ``channel-density`` check
      estimate.                                             with the spares in place.
H2    Four ties of a cluster would carry 9        medium    8 tie-low and 1 tie-high cells a       CI spare check (mix of each
      loads, 192 nets over the fanout limit;                cluster, 40 cells; the design's        cluster); sign-off
      the plan named another flop type.                     ``sg13g2_sdfrbpq_1``.                  ``electrical``
H3    Without a cluster at the east end of the    medium    The channel's last cluster stands at   CI spare check (greatest
      south inner row, a channel site is about              the edge of the tightest area; the     distance per region, 261.0 um
      350 um from the nearest cluster.                      bound there is 350 um.                 there)
H4    A check of per-cluster items and the        medium    The check counts the flops and gates   CI spare check and its
      global distance passes with every zone                of each zone and the total against     negative test (one and two
      cluster missing.                                      the plan.                              zone clusters removed)
H5    "Tied inputs and free outputs" fails on     medium    A rule for each kind; flops have D     CI spare check (wiring of
      every spare flop and would pass one with              low, RESET_B high, CLK on a tree       each kind); scan shift
      an open D or RESET_B if flops were                    leaf, SCE on ``scan_en``, SCD and Q    simulation through every
      exempted.                                             only in the chain.                     chain
R1    The spares come before placement, so        high      Section 10 states that release 2.1 is  runs 029 and 030 (both grades,
      chains, tree, leads and routes are built              a new base-layer revision with a full  both corners); the
      anew and no sign-off of release 2.0                   sign-off at both grades, with the      three-attempt rule
      carries over.                                         three-attempt fall-back to 155 MHz.
R2    The tight end of the south channel breaks   medium    The exception and its measured figure  CI spare check from every
      the 250 um bound, while the table showed              are in the table; the distance is      tenth site of the final layout
      217 um.                                               measured from the sites of the
                                                            layout, not from the formula.
R3    Legalization can spread a cluster, and the  medium    The distance is to the cluster's       CI spare check on the placed
      margin of the counts was not given.                   place, the mean of its cells, on the   and the routed layout
                                                            final layout; 20 um are kept for
                                                            legalization.
R4    Nothing checks the spare set on the         medium    The CI check holds count, mix,         CI spare check; the ECO's
      layout, nor the frozen base of a later                distances, zones, wiring and           ``frozen`` table (later
      change.                                               ``dont_touch``; a later change is      change)
                                                            judged by the sign-off's frozen
                                                            placement.
R5    Utilization after the spares was not        medium    Placed utilization and region          run 029 (67.7% to 68.5%)
      derived, and the zone clusters crowd one              density before and after are given;
      place.                                                added clusters stand at least 120 um
                                                            from each other.
R6    Zone sizes rest on no split of ECO 1 by     medium    Limits are stated: ECO 1's 17 flops    specification, 10.5
      unit, and a unit's mean place need not be             in ``u_regs`` exceed its zone; the
      near the registers a change touches.                  final zones are measured.
R7    The ID constant folds into the read         medium    Stated as a limit: raising the         specification, 10.5
      logic, so a metal-only change cannot                  version takes an ID decode from
      raise the version by a tie.                           spare gates.
R8    Equivalence and LVS on a netlist with       low       Run on the layout with spares before   sign-off ``equiv``, ``rtl``
      spares were assumed, not run.                         release.                               and ``lvs`` (run 030)
R9    The set has no delay cell, clock gate or    low       Written down as limits.                specification, 10.5
      set flop, and two ``clk_reg`` flops.
R10   Tied spare flops may be reported as         low       Run the sign-off's constraint checks.  sign-off ``constrained`` (run
      unconstrained endpoints.                                                                     030)
R11   Cell counts and halves in the text were     low       Corrected (29 logic cells and 2        specification, 10
      off.                                                  diodes; exact region sizes).
====  ==========================================  ========  =====================================  ==============================


10. Release 2.2 (ECO 2)
=======================

The plan of the metal-only change (SHORT_COUNT and ID version 3 on release
2.1's base layers) was read by one reader before any spare was chosen (J1,
J2). The specification's ECO section (section 11) was then read against
the requirements by one reader who was given only the requirements and the
specification, and who ran no tool. Both sets of findings are listed below
with their fix and the test or run that covers them. The reader's failing
cases K1 to K3 assumed netlist connections that the section did not give;
the section now names them, and the equivalence checks prove the function.

====  ==========================================  ========  =====================================  ==============================
No.   Failing case                                Severity  Fix                                    Covered by
====  ==========================================  ========  =====================================  ==============================
J1    The count and ID bit ORed in behind the     high      Nothing is added behind the read mux;  stage timing at 175 MHz (run
      read mux would end the held-address                   the count enters at the SAT_COUNT      035: ``rdata_q`` +0.285 ns
      crossing with two gates and a far round               overlay's data input and the           against +0.340 ns on release
      trip, past its one-period bound at 175                overlay's select widens; the ID's      2.1); sign-off ``slack`` of
      MHz.                                                  bit 0 override moves.                  ``azdec_eco2_175mhz`` (run
                                                                                                   036: +0.358 ns)
J2    A taken gate with an unused input on        medium    Unused inputs at their                 floorplan check's rule for
      tie-low has a stuck output or inverts one             non-controlling value (OR-type low,    taken spares and its negative
      input alone.                                          AND-type and mux select high).         test; sign-off ``equiv``, ``rtl``
K1    Bit 1 is taken inverted, so its A pair      high      ``u_regs._4422_``, which forces that   sign-off ``equiv`` and ``rtl``
      must be low at 0x07 too, or the count                 A pair low, takes the widened select   (run 036); ``checks/eco2_cone.py``
      reads 0 there.                                        on B1; stated in section 11.3.         for the read inputs
K2    A select shared with SAT_COUNT bits 15:8    high      Only the B2 pins of bits 7:0 move;     sign-off ``equiv`` and ``rtl``
      would put them on the read of 0x07.                   bits 15:8 keep the 0x03 select.        (run 036)
K3    ID bit 0 relies on the deep path's value    high      The override moves to the active-low   sign-off ``equiv`` and ``rtl``;
      at 0x00, and the polarity of the moved                0x03 select, named with its net; the   patched bench ID check in
      select was not given.                                 folded constant gives 1 at 0x00.       ``gatesim``
K4    The event's arrival and required times      high      Times are given from the clock         stage timing (run 035: +0.672
      were not clear and had no slack figure.               source with the tree latency, with     ns at 175 MHz); sign-off
                                                            the slack of the event and the carry.  ``slack`` at both grades
                                                                                                   (run 036: +0.717 ns)
K5    New loads on the held-address nets slow     medium    The decodes tap those nets through     stage timing (run 035); sign-off
      the deep read path; its setup and hold                buf_4 cells beside their drivers;      ``slack``
      after the edit were not given.                        the figures are in section 11.3.
K6    The decodes were not written out, and a     medium    Both decodes are written in named      ``checks/eco2_cone.py``;
      clear without the access strobe would                 nets; k carries the one-cycle access   sign-off ``equiv``, ``rtl``,
      hold the count at 0 or 1.                             strobe.                                ``gatesim``
K7    The reset net is chosen by distance and     medium    Every ``u_regs`` reset pin is on the   sign-off ``equiv`` (reset of each
      could be on another reset.                            core reset tree; the proof compares    register) and ``slack``
                                                            each register's reset.                 (recovery, removal)
K8    A taken flop could be one of the two on     medium    The stage takes only flops whose       floorplan check of the ECO's
      ``clk_reg``.                                          clock is on the ``clk_core`` tree.     layout (clocks traced)
K9    The mask list was stated twice and          medium    One list (Metal1 to Metal5, Via1 to    ``make eco-gds-compare`` and its
      differently, and fill was not addressed.              Via4); the block has no TopMetal2      negative test; its exit status
                                                            and no metal fill; nets with           is now kept (it was lost in a
                                                            TopMetal1 wires are not touched.       pipe)
K10   The section gave no sign-off                medium    Section 11.8 gives the                 sign-off of ``azdec_eco2`` and
      configuration, frozen table or bench                  configurations, the frozen table, the  ``azdec_eco2_175mhz`` (run
      cases.                                                goals and the bench's cases.           036)
K11   The gate total disagreed with the table.    low       Corrected.                             specification, 11.2
K12   The proof has no map of the spare flops     low       The sign-off's equivalence check       sign-off ``equiv`` (run 036);
      to SHORT_COUNT.                                       passed without a map; the project's    ``make eco-equiv`` (it gave no
                                                            proof renames the eight flops to the   answer without the names, run
                                                            patched synthesis's register names.    036)
K13   A released held net could be a clock net.   low       A marker on a clock net stops the      ``flow/eco_hold.py`` (release
                                                            stage.                                 on a planted clock marker,
                                                                                                   exit 2)
K14   The start check needs a byte-exact          low       Kept: the change must start from the   runs 030 and 031 (same DEF
      rebuild of release 2.1.                               database whose masks are made, and a   md5); release run
                                                            mismatch stops it.
====  ==========================================  ========  =====================================  ==============================
