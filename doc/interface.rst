..
   ============================================================================
   interface.rst  --  ports, registers and access outcomes of azdec
   ============================================================================

=====================================
azdec: Ports, Registers and Outcomes
=====================================

1. Ports
========

The ports, their widths, clocks and functions are listed in the specification,
section 2. The register port's inputs are captured by a register before any
logic. The stream inputs pass the handshake logic of their buffer first
(``s_axis_tvalid``, ``s_axis_tdata``, ``s_axis_tlast`` and ``s_axis_tuser``
the accept gate and mux of the input skid buffer, ``m_axis_tready`` the
pointers and valid of the output buffer). Output ports leave straight from
registers. Scan ports are only used in ``shift`` mode. In the RTL
``scan_out`` is tied low and ``scan_in`` is unused, so that the RTL, the
netlist and the LEF view have the same ports.

2. Streams
==========

The input stream takes one beat in every cycle in which ``s_axis_tvalid`` and
``s_axis_tready`` are high. ``s_axis_tready`` is low only in these cases:

- the input buffer is full because the pipeline is stopped by output
  back-pressure,
- line control is issuing zero-valued pairs for a line that ended early,
- a TUSER beat waits for the armed set's seeds (status BUSY),
- from the assertion of ``rst_core_n`` up to the third rising edge of
  ``clk_core`` after its release (``s_axis_tready`` is first high after that
  edge, so the first beat can be taken at the fourth).

With ``m_axis_tready`` held high and a well-formed stream, the block takes a
beat in every cycle, also across line and burst boundaries.

The output stream sends output lines in the order of their bursts and lines.
The latency from the last beat of line 4m + 3 to the last beat of output line
m is fixed by the pipeline and is not part of this interface.

3. Registers
============

3.1 Register map
----------------

Registers are 32-bit words at 8-bit word addresses. Unused bits read 0 and
ignore writes. An address not listed reads 0 and ignores writes. The reset
values are 0 unless the table gives another. Version 2 of the block, made by
ECO 1 on the layout of release 1.0, adds SAT_COUNT and STATUS bit 13
(section 3.7). Version 1 reads 0x415A4401 at ID, 0 at 0x03 and 0 in STATUS
bit 13. Version 3 (release 2.2), made by ECO 2 in metal only on the layout
of release 2.1, adds SHORT_COUNT (section 3.8). Version 2 reads 0x415A4402
at ID and 0 at 0x07.

=========  ===============  ======  ===========  ==============================================
Address    Name             Access  Reset        Contents
=========  ===============  ======  ===========  ==============================================
0x00       ID               RO      0x415A4403   block identifier and version 3
0x01       CONTROL          WO      0            bit 0 COMMIT: arm the shadow set; reads 0
0x02       STATUS           RO/W1C  0            state and sticky error bits (3.2)
0x03       SAT_COUNT        RO/WC   0            saturated output beats, bits 15:0 (3.7)
0x04       K0               RW      0            rate constant, signed, 2^-16 cycle/s^2
0x05       K1               RW      0            rate slope, signed, 2^-24 cycle/s^2/bin
0x06       K2               RW      0            rate curvature, signed, 2^-32 cycle/s^2/bin^2
0x07       SHORT_COUNT      RO/WC   0            lines that ended early, bits 7:0 (3.8)
0x08       T_START          RW      0            time of line 0, signed, 2^-28 s
0x09       DT               RW      0            line interval, signed, 2^-28 s
0x0A       T_OUT_START      RW      0            time of output line 0, signed, 2^-28 s
0x0B       STRIP_LEN        RW      512          bins per line, bits 9:0, even 64 to 512
0x0C       BANK             RW      0            bit 0: coefficient bank of the shadow set
0x10-0x1F  BANK0_TAP0..15   RW      0            bank 0 tap h(k) at 0x10 + k, bits 15:0 signed
0x20-0x2F  BANK1_TAP0..15   RW      0            bank 1 tap h(k) at 0x20 + k, bits 15:0 signed
=========  ===============  ======  ===========  ==============================================

K0, K1, K2, T_START, DT, T_OUT_START, STRIP_LEN and BANK form the shadow
set. Writing them changes nothing in the datapath until a commit. A tap
register reads back bits 15:0 with bits 31:16 zero.

3.2 Status
----------

The STATUS bits are listed below. Sticky bits are cleared by writing 1 to them
and are unchanged by writing 0.

=====  ===============  ======  ================================================
Bit    Name             Kind    Set when
=====  ===============  ======  ================================================
0      ARMED            state   a committed set exists (stays set until reset)
1      BUSY             state   the armed set's seeds are being computed
2      ACTIVE           state   a set is active (from the first burst start on)
3      ACTIVE_BANK      state   the coefficient bank of the active set
4      DRAINING         state   the previous set's bank is still in use
8      STRIP_LEN_ERR    sticky  a write to STRIP_LEN was refused
9      SHORT_LINE       sticky  a line ended early (TLAST or TUSER)
10     LONG_LINE        sticky  an excess beat was dropped
11     BANK_LOCKED      sticky  a write to a tap register was refused
12     DROPPED          sticky  a beat was dropped (each beat of a dropped
                                burst, and each beat outside any burst)
13     SATURATED        sticky  a saturated output beat was transferred (3.7)
=====  ===============  ======  ================================================

3.3 Commit and activation
-------------------------

Writing 1 to CONTROL bit 0 copies the shadow set into the armed set and starts
the computation of its first-line and first-output seeds (BUSY). ARMED is set
at once. A commit while BUSY restarts the computation with the new values. The
next burst start (a TUSER beat taken by line control) makes the armed set
active, and every later burst start activates it again until another commit.

3.4 Coefficient banks
---------------------

A set names its coefficient bank, so an activation uses exactly the bank that
was committed. A bank is locked while it is named by the armed set, by the
active set, or by the previous active set while DRAINING is high. A write to a
tap register of a locked bank is refused: the tap keeps its value and
BANK_LOCKED is set. DRAINING is set at an activation that changes the bank of
an active set and clears 32 cycles of ``advance`` after the activation, by
which time the previous burst's last beat has passed the filter stage.
Software loads the free bank, writes BANK and commits.

3.5 Strip length
----------------

STRIP_LEN accepts only even values from 64 to 512. A write of any other value
(odd, below 64, above 512, or any value in bits 31:10) is refused: the register
keeps its old value and STRIP_LEN_ERR is set.

3.6 Accesses that meet
----------------------

The outcome of every case in which two requests meet on one register or
resource is given below.

=================================================  ==============================================
Case                                               Outcome
=================================================  ==============================================
commit in the cycle in which a TUSER beat          the burst takes the set armed before the
is taken                                           commit; the new set is armed for the next one
commit while a TUSER beat waits on BUSY            the computation restarts and the beat waits
                                                   for the new set
write of a shadow register during a burst          no effect on the burst; used from the next
                                                   commit
write of a tap register of a locked bank           refused, BANK_LOCKED set
write of a tap register of a free bank             takes effect at once
STATUS read while an error occurs                  the read returns the bits before that cycle's
                                                   events
W1C of a sticky bit in the cycle it is set again   the bit stays set
read of STATUS state bits                          the value in the ``clk_core`` cycle of the
                                                   access
first access after ``rst_core_n`` is released      performed on the reset register map
first access after ``rst_reg_n`` is released       taken in the first ``clk_reg`` cycle in which
                                                   ``reg_req`` is sampled high
access in flight when ``rst_reg_n`` is asserted    performed or not, never acknowledged
                                                   (specification, section 6.2)
access in flight when ``rst_core_n`` is asserted   performed or not; ``reg_ack`` can rise only
                                                   at one of the first three rising edges of
                                                   ``clk_reg`` after the assertion, and only
                                                   for an access performed before it, and is
                                                   low after the third until the reset ends
                                                   (specification, section 6.2)
TUSER beat after a core reset before any commit    burst dropped, DROPPED set
write of SAT_COUNT in the cycle in which a         the count is cleared and that transfer is
saturated transfer is counted                      counted, so SAT_COUNT reads 1
W1C of SATURATED in the cycle in which a           the bit stays set
saturated transfer is counted
W1C of STATUS bit 13                               SAT_COUNT keeps its value
write of SAT_COUNT                                 SATURATED keeps its value
read of SAT_COUNT or STATUS in the cycle in        returns the value before that count
which a transfer is counted
saturated beat held while ``m_axis_tready`` is     not counted while it waits, counted once for
low                                                the edge at which it is transferred
saturated beat transferred in the cycle in which   counted once
``m_axis_tready`` rises
saturated transfer with SAT_COUNT at 0xFFFF        SAT_COUNT stays 0xFFFF, SATURATED is set
first access after ``rst_core_n`` is released      SAT_COUNT and SATURATED read 0; a beat that
                                                   was in the output register is lost and never
                                                   counted
first access after ``rst_reg_n`` alone is          SAT_COUNT and SATURATED keep their values,
released                                           because they are reset by ``rst_core_n`` only
write of SHORT_COUNT in the cycle in which a       the count is cleared and that line is
short line is counted                              counted, so SHORT_COUNT reads 1
W1C of STATUS bit 9 (SHORT_LINE)                   SHORT_COUNT keeps its value
write of SHORT_COUNT                               SHORT_LINE keeps its value
read of SHORT_COUNT in the cycle in which a short  returns the value before that count
line is counted
short line with SHORT_COUNT at 0xFF                SHORT_COUNT stays 0xFF, SHORT_LINE is set
first access after ``rst_core_n`` is released      SHORT_COUNT reads 0
first access after ``rst_reg_n`` alone is          SHORT_COUNT keeps its value, because it is
released                                           reset by ``rst_core_n`` only
=================================================  ==============================================

3.7 Saturation count
--------------------

A sample is saturated when its rounded value lies outside -32768 to 32767,
so that the output stage gives 0x7FFF or 0x8000 in its place (specification,
section 4.8). A rounded value of exactly 32767 or -32768 is not saturated. An
output beat is saturated when at least one of its four samples (I and Q of
both bins) is saturated, and it is transferred at a rising edge of
``clk_core`` at which ``m_axis_tvalid`` and ``m_axis_tready`` are high.

Each saturated transfer at an edge is counted at the next edge: SAT_COUNT
bits 15:0 count up and hold at 0xFFFF, and STATUS bit 13 (SATURATED) is set.
Bits 31:16 of SAT_COUNT read 0. A write of any value to SAT_COUNT clears it,
and a write of 1 to STATUS bit 13 clears SATURATED. The next value of
SAT_COUNT is its old value, or 0 in the cycle of a write, plus 1 where a
transfer is counted, and it holds at 0xFFFF. A read returns the
value in the ``clk_core`` cycle in which the access is performed, as for
every register.

3.8 Short-line count
--------------------

Every event that sets STATUS bit 9 (SHORT_LINE) is counted at the next
``clk_core`` edge: a line cut by a TUSER beat, or a TLAST before the line's
last pair (specification, section 5.2). SHORT_COUNT bits 7:0 count up and
hold at 0xFF, and bits 31:8 read 0. A write of any value clears it. The next
value is the old value, or 0 in the cycle of a write, plus 1 where a short
line is counted, held at 0xFF. SHORT_COUNT and SHORT_LINE are cleared apart
from each other, and SHORT_COUNT is reset by ``rst_core_n`` only.
