..
   ============================================================================
   010_mutants.rst  --  mutant survivors and the tests they led to
   ============================================================================

===========================================
Run 010: Mutant survivors and better tests
===========================================

The sign-off command's mutant check draws 30 mutants over all modules and 20
in control logic. Before this work it caught 28 of 30 and 19 of 20. In run
009 it caught 27 of 30 (90%, bar 85%) and 20 of 20 (bar 70%), with three
survivors. One was settled by a new bench run and two by proofs. The check
now catches every mutant that it keeps, as shown below.

=============  =========================  =====================================
Draw           Run 009 (23060ee)          Now (9e479b6 with the new bench run)
=============  =========================  =====================================
all            27 of 30, 3 survivors      30 of 30, 1 proved equal, 1 set aside
control        20 of 20                   20 of 20
=============  =========================  =====================================

The new figures come from
``signoff run signoff/azdec.toml --only design,bench,coverage,mutants -j 4``
in a clone of 9e479b6 with the bench and run list of this record (coverage
passed too):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 179 s
   13,all,caught,"test=slow_core,seed=11","rtl/azdec_reset_sync.v:16: u_reg_port.u_back_rst_sync.stage[0] stuck at 1 ..."
   17,all,set aside,,rtl/azdec_phasor_rom.v:76: u_dr_phasor1.cosine_magnitude is never reset
   23,all,equivalent,,rtl/azdec_psum.v:191: u_psum.g_lane[0].done_marks is never reset

1. Held write flag
==================

``u_reg_port.held_we`` inverted under ``if (!request)`` (control). The mutant
lets the held write flag follow its input while a request is high. The core
samples it 26 to 33 ns after the request toggle, between two edges of a
50 MHz ``clk_reg``, so no run at 50 MHz saw it. The specification allows
``clk_reg`` up to 50 MHz, so the ``registers`` run now ends with accesses, a
commit and eight lines at a 40 ns register clock. The mutant then turns
writes into reads, and the run fails ("read of register 0x04 ... got
0xdcb0ee9b").

2. Early release of the core end
================================

``u_reg_port.u_back_rst_sync.stage[0]`` stuck at 1 makes the core end of the
register handshake leave reset one ``clk_core`` cycle early. The request
toggle of an access raised at the release leaves the front end at its fourth
``clk_reg`` edge, 60 to 80 ns after the release. With ``clk_core`` faster than
about 30 ns the core end's second edge always comes first, and the early
release changes nothing. The specification gave ``clk_core`` only at 6.45 ns
in ``func`` mode, so bring-up at a slower clock was neither allowed nor
excluded.

The specification now allows any ``clk_core`` from 25 MHz to 155 MHz in
``func`` mode (section 3.1). The minimum reset is now at least 250 ns and at
least nine cycles of each clock (section 3.2). That leaves 250 ns at 155 MHz
and 50 MHz, and gives 540 ns at 25 MHz and 50 MHz. The old rule of 12
``clk_reg`` cycles did not cover a register access in flight with a slow
``clk_core``.

The new run ``slow_core`` (``+test=slow_core +seed=11``) runs ``clk_core`` at
40 ns and ``clk_reg`` at 20 ns, and takes 9 us of simulated time. It releases
both resets halfway between a ``clk_core`` edge and the next ``clk_reg`` edge
with a write already requested, and checks that ``reg_ack`` comes no earlier
than section 3.2 allows. It then applies resets of exactly 540 ns: of the core
with a write in flight, of the register port with a write raised during it,
and of both. The register map is read back after each, and the reset levels
of the outputs are checked throughout. The sign-off allows twelve runs, so the
new run replaces the second ``stress`` run (``+test=stress +seed=2``), which
played the same command list as the first with other stalls.

The mutant was applied by hand to a copy of the RTL outside ``rtl/``
(``checks/mutant_proofs/slow_core_bench.py``). The results of the run on
both are given below.

===============  ===========  =====================================================
RTL              Verdict      Bench output
===============  ===========  =====================================================
``rtl/``         BENCH PASS   first reg_ack after reset at 976.100 ns, none
                              allowed before 976.100 ns
mutant copy      BENCH FAIL   reg_ack of the first access after reset at 936.100 ns,
                              before the fourth clk_reg edge after the eighth
                              clk_core edge
===============  ===========  =====================================================

3. Lost resets in the datapath
==============================

``u_psum.g_lane[0].done_marks`` and ``u_dr_phasor1.cosine_magnitude`` each
lose their reset in the mutant. Each proof compares a unit of the RTL with
the same unit synthesized from a mutated copy, at the unit's outputs only,
from a reset on, with registers free rather than paired
(``checks/mutant_proofs/run_proofs.sh``, which calls
``tools/mutant_proof.sh``). ``scan_en`` is held low, because in shift mode
every clock gate passes the clock and the unreset register reaches an output
at once. Each proof was also run on a mutant that must differ, to show that
it can fail.

The unit ``azdec_psum`` is not equal to its mutant: ``out_marks[1:0]`` keep
the power-up value through the reset and after it, while ``out_valid[0]`` is
low. The reramp stage shifts the marks on beside its valid bits, and
``azdec_out`` takes them only with a valid beat. The proof was therefore made
on ``azdec_psum_tail`` (``checks/mutant_proofs/azdec_psum_tail.v``), which
wires the partial sums, both reramp lanes and the output stage as ``azdec.v``
does, with every other input free. Its outputs are the output stream and
``advance``. The results of the whole script (18 minutes on four cores) are
given below.

======================  ===========================  =============================  ========
Unit                    Mutant                       Result                         Time
======================  ===========================  =============================  ========
``azdec_phasor_rom``    cosine_magnitude no reset    equal                          323 s
``azdec_phasor_rom``    cosine no reset (check)      differs at cosine[11]          35 s
``azdec_psum``          lane 0 done_marks no reset   differs at out_marks[1]        1 s
``azdec_psum_tail``     lane 0 done_marks no reset   equal                          710 s
``azdec_psum_tail``     lane 0 done_valid no reset   differs at m_axis_tvalid       15 s
                        (check)
======================  ===========================  =============================  ========

In the mutant check above the sign-off proved ``done_marks`` equal by itself
and set ``cosine_magnitude`` aside as showing only in scan mode, where run 009
had reported both as too large to prove.

4. Open points
==============

The proofs take the mutant through synthesis, so they also rest on the
synthesis of the mutated copy, which its own self-check proved. They cover
every input sequence after a reset held for two cycles, not a start without
reset. The bound on the first ``reg_ack`` is exact for this RTL. A change of
the register port that acknowledges sooner will fail the ``slow_core`` run
and needs section 3.2 changed with it.
