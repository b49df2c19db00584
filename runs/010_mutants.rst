..
   ============================================================================
   010_mutants.rst  --  mutant survivors and the tests they led to
   ============================================================================

===========================================
Run 010: Mutant survivors and better tests
===========================================

The sign-off command's mutant check drew 30 mutants over all modules and 20
in control logic. Before this work it caught 28 of 30 and 19 of 20. One
survivor led to a better test. The others cannot change an output under any
stimulus that the specification allows, for the reasons below. In run 009 the
check caught 27 of 30 (90%, bar 85%) and 20 of 20 (bar 70%).

``u_reg_port.held_we`` inverted under ``if (!request)`` (control). The mutant
lets the held write flag follow its input while a request is high. The core
samples it 26 to 33 ns after the request toggle, between two edges of a
50 MHz ``clk_reg``, so no run at 50 MHz saw it. The specification allows
``clk_reg`` up to 50 MHz, so the ``registers`` run now ends with accesses, a
commit and eight lines at a 40 ns register clock. The mutant then turns
writes into reads, and the run fails ("read of register 0x04 ... got
0xdcb0ee9b").

``u_reg_port.u_back_rst_sync.stage[0]`` stuck at 1. The core end of the
handshake leaves reset one ``clk_core`` cycle early. Its inputs hold their
reset values for more than 60 ns after the release (the front end takes a
request at its third ``clk_reg`` edge at the earliest), so its state equals
the original's from the original's release on. An output could differ only
with ``clk_core`` slower than about 30 ns.

``u_psum.g_lane[0].done_marks`` never reset, and
``u_dr_phasor1.cosine_magnitude`` never reset. Each register is loaded on the
same gated edge as the valid bit that qualifies it, and the valid bit is
reset. Its start value therefore only exists while that valid bit is 0, and
every later stage takes it only with the valid bit set, so it never reaches a
port.

The sign-off command could not try its own proofs on these survivors ("the
design is too large"), so the arguments above are reasoning on the RTL, not
proofs.
