..
   ============================================================================
   specification.rst  --  azdec block specification
   ============================================================================

==========================================
azdec: Azimuth Deramp Decimator, Datasheet
==========================================

1. Design
=========

``azdec`` is a flat hard macro in IHP SG13G2 for the onboard processor of a
spaceborne TOPS SAR. It takes range-compressed azimuth lines of 64 to 512 range
bins, two bins per cycle, and removes the azimuth chirp of every bin (deramp).
It then filters every bin across lines with a 16-tap polyphase filter that
decimates by four, restores the chirp at the output line's time (reramp), and
sends one line out for every four lines in. The core clock is 155 MHz at the
slow corner (1.08 V, 125 C), so the input rate is 310 Msample/s. From release
2.0 the same layout is also signed off at a faster grade, 175 MHz at the slow
corner (350 Msample/s); section 9 gives the grades.

The partial sums of every bin pair live in twelve RM_IHPSG13_2P_256x32_c2_bm_bist
two-port SRAMs. A register port on its own 50 MHz clock loads the rate
polynomial, the line timing and two coefficient banks.

The top parameter ``LANES`` gives the bins handled per cycle. The block is built
and verified at ``LANES = 2``. The value 1 is the accepted fallback of the
requirements and is not implemented: elaboration stops with an error for any
other value than 2.

2. Interfaces
=============

The ports are listed in the table below, grouped by interface. Each interface
has a fixed die edge. All stream and register ports are synchronous to the
clock named in the table. ``SCAN_CHAINS`` is a top parameter (default 16).

======================  =====  ======  ==========  ========================================
Port                    Dir    Width   Clock       Function
======================  =====  ======  ==========  ========================================
``clk_core``            in     1                   core clock, 155 MHz (175 MHz grade)
``rst_core_n``          in     1       async       core reset, active low
``clk_reg``             in     1                   register port clock, 50 MHz
``rst_reg_n``           in     1       async       register port reset, active low
``s_axis_tdata``        in     64      clk_core    input beat: bins 2j (31:0) and 2j+1 (63:32)
``s_axis_tvalid``       in     1       clk_core    input beat valid
``s_axis_tready``       out    1       clk_core    input beat accepted when high with valid
``s_axis_tlast``        in     1       clk_core    last beat of a line
``s_axis_tuser``        in     1       clk_core    first beat of a burst
``m_axis_tdata``        out    64      clk_core    output beat, same layout as the input
``m_axis_tvalid``       out    1       clk_core    output beat valid
``m_axis_tready``       in     1       clk_core    downstream ready
``m_axis_tlast``        out    1       clk_core    last beat of an output line
``m_axis_tuser``        out    1       clk_core    first beat of a burst's first output line
``reg_req``             in     1       clk_reg     access request (four-phase handshake)
``reg_we``              in     1       clk_reg     1 for a write, 0 for a read
``reg_addr``            in     8       clk_reg     word address
``reg_wdata``           in     32      clk_reg     write data
``reg_ack``             out    1       clk_reg     access acknowledge
``reg_rdata``           out    32      clk_reg     read data, valid while ``reg_ack`` is high
``scan_en``             in     1       clk_core    scan shift enable (0 in functional mode)
``scan_mode``           in     1       static      test mode: reset pins drive the flops directly
``scan_in``             in     N       both        scan chain inputs, N = ``SCAN_CHAINS``
``scan_out``            out    N       both        scan chain outputs (tied low in the RTL)
======================  =====  ======  ==========  ========================================

A bin is 32 bits, with I in bits 15:0 and Q in bits 31:16, each a 16-bit two's
complement number. Both streams follow AXI4-Stream: a beat moves on a rising
edge of ``clk_core`` where valid and ready are both high. ``s_axis_tready`` and
``m_axis_tvalid`` come straight from registers. The block never lowers
``m_axis_tvalid`` or changes an output beat while it waits for
``m_axis_tready``.

3. Clocks, resets and modes
===========================

3.1 Clocks
----------

The clocks of each mode are given below. The block is timed at the periods of
the ``func`` and ``shift`` columns. In ``func`` mode each clock may also run at
any frequency of the range column, for example during bring-up and test. Scan
shift uses the functional clock pins.

==============  ==================  ==================  ============  =====================================
Clock           ``func``            ``func`` range      ``shift``     Domain
==============  ==================  ==================  ============  =====================================
``clk_core``    6.45 ns (155 MHz)   25 MHz to 155 MHz   40 ns         datapath, SRAMs, register map
``clk_reg``     20 ns (50 MHz)      up to 50 MHz        40 ns         register port front end only
==============  ==================  ==================  ============  =====================================

The two functional clocks are asynchronous to each other, and the register
port crosses by toggles whatever the ratio of the clocks. Nothing in the design
needs a minimum rate of ``clk_core``. The lower end of its range is the slowest
rate that is verified. The stream rates scale with ``clk_core``. Setup
uncertainty is 3% of each period and hold uncertainty is 50 ps.

3.2 Resets
----------

Both resets are asserted asynchronously and released synchronously, each in
its own domain through a two-flop reset synchronizer. Each end of the register
port handshake is cleared in the same way by the pin of its own domain (the
front end by ``rst_reg_n``, the core end by ``rst_core_n``). The other pin
clears an end only once that pin's assertion, as well as its release, has
passed a two-flop synchronizer on the end's own clock. Neither pin therefore
changes a flop of the other domain between that domain's clock edges (at
``rst_reg_n`` alone the access strobe of the core end changes only at
``clk_core`` edges, and at ``rst_core_n`` alone ``reg_ack`` and ``reg_rdata``
change only just after rising edges of ``clk_reg``). The request and return
toggles and the held read data, which the other domain samples, are cleared
only while both ends are held in reset, so none of them changes while the
other domain may still sample it. The held request (the copies of
``reg_we``, ``reg_addr`` and ``reg_wdata``) is never reset. It does not change while the front end is in reset, because the
core end may still perform an access in flight until its synchronizer has
taken the assertion. The flops of a domain leave reset at the second rising
edge of its clock after the release (for an end of the handshake, after the
later release of the two pins). In test mode (``scan_mode`` high) each pin
drives the flops of its own domain directly, and both ends are out of reset
while both pins are high.

While ``rst_core_n`` is low, ``s_axis_tready`` and ``m_axis_tvalid`` are low.
The register map returns to its reset values at once, every beat in flight is
lost, no set is armed or active, and the SRAM contents are left as they are. An
access that was performed before the assertion can still be acknowledged, but
``reg_ack`` can rise only at one of the first three rising edges of ``clk_reg``
after the assertion, and only for such an access. After the third of these
edges ``reg_ack`` is low until the reset ends.

While ``rst_reg_n`` is low, ``reg_ack`` is low and no request is taken. The
core end can still perform an access that was in flight at the first three
rising edges of ``clk_core`` after the assertion (two for its synchronizer and
one for phase), and that access is never acknowledged. The datapath and the
register map carry on unchanged.

Each reset must be held low for at least **250 ns**, and for at least nine
``clk_reg`` cycles plus nine ``clk_core`` cycles. With ``clk_core`` at
155 MHz and ``clk_reg`` at 50 MHz the 250 ns decide (the cycles add up to
about 238 ns). The handshake needs each pin low until the synchronizer of
the other domain has taken the assertion (two cycles of the other clock and
one for phase), so that both ends clear the toggles. The nine cycles of each
clock cover this with one complete register access in flight (six cycles of
each clock, section 6.1), the two reset synchronizers (two cycles of each
clock) and one more cycle of each clock for the phase of the two crossings, so
that no toggle or request of the handshake survives a reset. The minimum for
some pairs of rates is given below.

=============  ============  =================
``clk_core``   ``clk_reg``   Minimum reset
=============  ============  =================
155 MHz        50 MHz        250 ns
25 MHz         50 MHz        540 ns
155 MHz        25 MHz        419 ns
25 MHz         25 MHz        720 ns
175 MHz        50 MHz        250 ns
175 MHz        25 MHz        412 ns
=============  ============  =================

The reset bench takes clock periods in steps of 50 ps, so it runs the
175 MHz rows at 5.70 ns, which gives the same minimums.

For an access requested when both resets are released, ``reg_ack`` rises at
the fourth rising edge of ``clk_reg`` after the eighth rising edge of
``clk_core`` at the earliest: two edges for the reset synchronizer of the core
end, and six for the crossing and the access.

3.3 Modes
---------

In ``func`` mode ``scan_en`` and ``scan_mode`` are low. In ``shift`` mode both
are high, every flop is part of a scan chain and every clock gate passes the
clock. Each chain holds flops of one clock domain only and no more than 1,500
flops.

4. Data formats and arithmetic
==============================

This section defines every result of the block exactly. The reference model
implements it, and the block must agree with the model bit for bit.

4.1 Notation
------------

The following operations are used below. All values are integers.

=================  ==========================================================
Operation          Definition
=================  ==========================================================
``x >> k``         floor(x / 2^k), for negative x too
``rhe(x, k)``      x / 2^k rounded to the nearest integer, ties to even:
                   q = x >> k, r = x - q*2^k, h = 2^(k-1); q+1 if r > h or
                   (r = h and q odd), else q
``wrap(x, w)``     x reduced to w-bit two's complement
``mod(x, w)``      x reduced to w bits unsigned (x mod 2^w)
``sat16(x)``       min(max(x, -32768), 32767)
=================  ==========================================================

4.2 Phase
---------

A phase is a 40-bit unsigned fraction of a cycle: phase value v stands for
v / 2^40 cycle. The phase of bin b on line n of a burst is
frac(K(b) * t_n^2 / 2), where K(b) = k0 + k1*b + k2*b^2 is the strip's rate
polynomial and t_n = t_start + n*dt. It is computed by the recursions of
sections 4.3 and 4.4, which define it exactly.

4.3 Seeds across lines
----------------------

The register values (section 7) are signed 32-bit integers K0, K1, K2,
T_START, DT and T_OUT_START. Their units are 2^-16 cycle/s^2 for K0,
2^-24 cycle/s^2/bin for K1, 2^-32 cycle/s^2/bin^2 for K2 and 2^-28 s for the
times. The three seed coefficients, in units of 2^-32 cycle/s^2, are:

- cP = K0 * 2^16 (the constant term)
- cD = K1 * 2^8 + K2 (the first difference between the bins of a pair)
- cE = 2 * K2 (the second difference)

For a recursion with start time t0 and line step d (integers in 2^-28 s), the
time terms in units of 2^-57 s^2 are:

- tau0 = t0^2
- tau1 = 2*t0*d + d^2
- tau2 = 2*d^2

The deramp uses t0 = T_START and d = DT. The reramp uses t0 = T_OUT_START and
d = 4*DT. A seed term is S(c, tau) = mod(c*tau >> 29, 60), a 60-bit fraction
of a cycle, exact up to the one truncation. For each coefficient
X in {P, D, E} a recursion holds a value V_X, a first difference F_X and a
second difference G_X, all 60-bit and wrapping:

- at the start of a burst: V_X = S(cX, tau0), F_X = S(cX, tau1), G_X = S(cX, tau2)
- after each line (deramp) or output line (reramp):
  V_X = mod(V_X + F_X, 60), then F_X = mod(F_X + G_X, 60)

The line seeds of line n (deramp) or output line m (reramp) are the top 40
bits of the values: P0 = V_P >> 20, D0 = V_D >> 20, E = V_E >> 20.

The seeds of the armed set's first line and first output line are computed
when the set is committed, by one sequential multiplier. The stepping itself
uses adders only.

4.4 Phase across a line
-----------------------

Within a line, pair j carries bins 2j and 2j+1. With P(0) = P0 and D(0) = D0:

- P(j+1) = mod(P(j) + 2*D(j) + E, 40)
- D(j+1) = mod(D(j) + 2*E, 40)

Bin 2j takes the phase P(j) and bin 2j+1 takes mod(P(j) + D(j), 40). This loop
closes in one cycle in the block.

4.5 Phasor table
----------------

A phase v is turned into an 18-bit cosine c and sine s (two's complement,
scale 2^17 = 1.0) by a table of 4,096 points per cycle. The index is the top
12 bits of the phase, q = v >> 28, and the point stands at the middle of its
interval, 2*pi*(q + 0.5)/4096. One quarter-wave table of 1,024 magnitudes is
used:

  T[r] = round(131071 * sin(2*pi*(r + 0.5)/4096)),  r = 0 .. 1023

With quadrant u = q >> 10 and r = q mod 1024:

=========  =============  =============
u          c              s
=========  =============  =============
0          T[1023-r]      T[r]
1          -T[r]          T[1023-r]
2          -T[1023-r]     -T[r]
3          T[r]           -T[1023-r]
=========  =============  =============

No table entry lies within 10^-6 of a rounding tie. The phase quantization
error is at most half a table step, 2^-13 cycle (0.044 degree), which bounds
the spurious level of the phasor at about -62 dBc. The magnitude error of an
entry is at most 0.5 LSB of 2^17.

4.6 Deramp
----------

Each bin (I, Q) is multiplied by the conjugate of its phasor (c, s) and rounded
to 24 bits:

- dI = rhe(I*c + Q*s, 10)
- dQ = rhe(Q*c - I*s, 10)

The results always fit 24-bit two's complement, because
``|I*c + Q*s| < 131072 * 46341``, so no saturation is needed.

4.7 Polyphase filter and partial sums
-------------------------------------

The filter output m of a burst is y(m) = sum over k = 0..15 of
h(k) * x(4m + 3 - k), with x(n) = 0 before the burst's first line, where h is
the coefficient bank of the burst's set (16-bit two's complement, scale
2^15 = 1.0). Line n = 4q + r of a burst adds to four partial sums (slots
s = 0..3) of each bin. Slot s takes the tap k(s) = 4*((s - q) mod 4) + 3 - r,
where mod is the remainder modulo 4, always 0 to 3:

- product: p = rhe(d * h(k(s)), 15), for dI and dQ separately
- slot s starts afresh when n = 0, or when r = 0 and s = (q - 1) mod 4:
  sum = p
- otherwise: sum = wrap(sum + p, 24)

On a line with r = 3, slot s = q mod 4 is complete after its update and holds
y(q) for that bin. The product always fits 24 bits. A burst of N lines gives
floor(N/4) output lines, and the lines of an incomplete group of four when a
new burst starts give no output.

4.8 Reramp and output
---------------------

A completed sum (SI, SQ) is multiplied by the phasor (c, s) of the reramp phase
of its bin on output line m (sections 4.3 and 4.4 with the reramp seeds), then
rounded and saturated:

- oI = sat16(rhe(SI*c - SQ*s, 24))
- oQ = sat16(rhe(SI*s + SQ*c, 24))

From version 2 (ECO 1) each output beat carries a flag that is set when
sat16 clipped any of its four samples, and the transfers of such beats are
counted in SAT_COUNT and STATUS bit 13 (interface document, section 3.7).

The scale from input to output is therefore the filter's gain:
2^17 / 2^10 (deramp) times 2^-15 * 2^15 (taps) times 2^17 / 2^24 (reramp) = 1.

4.9 Phase error over a burst
----------------------------

The longest burst is 4,096 lines. The seed terms carry 20 fraction bits below
the 40-bit phase, so the truncation in S(c, tau) gives an error of at most
2^-60 cycle in each of V, F and G. After n steps the error in V is at most
(1 + n + n*(n-1)/2) * 2^-60, about 2^-37 cycle at n = 4,095. The
truncation of the line seeds to 40 bits adds at most 2^-40 to P0, D0 and E.
Within a line an error in E reaches bin b multiplied by b*(b-1)/2, and an error
in D multiplied by b. At bin 511 of line 4,095 the total stays below 2^-19 cycle
(0.0007 degree), far below the table's 2^-13 cycle. All truncations act in the
same direction, so the margin to that bound is about 1.8 times. The reference
model checks the bound against the phase evaluated directly from the formula of
section 4.2 in exact rational arithmetic. Bursts longer than 4,096 lines are processed, but
the bound is stated for 4,096 only.

5. Lines and bursts
===================

5.1 Normal operation
--------------------

A burst starts with a beat that carries TUSER and ends where the next burst
starts. Each line of a burst has exactly STRIP_LEN / 2 beats (pairs), and its
last beat carries TLAST. Pair j of every line is bin pair j of the strip. At the
first beat of a burst (its TUSER beat) the armed parameter set becomes the
active set: its seeds, strip length and coefficient bank are used for the whole
burst. The armed set stays armed, so every later burst uses it again until a
new commit replaces it.

Output line m of a burst is sent when line 4m + 3 has been processed. It has
STRIP_LEN / 2 beats of the active set, TLAST on its last beat, and TUSER on the
first beat of output line 0 only.

5.2 Malformed lines
-------------------

Line control holds every line to the strip length of the active set. Beats that
are dropped are still accepted (``s_axis_tready`` is not held low for them).

==================================  ===========================================
Case                                Outcome
==================================  ===========================================
TLAST before the last pair          The line ends early. Line control completes
                                    it with zero-valued pairs, one per cycle,
                                    while the input is stalled. SHORT_LINE is
                                    set.
TUSER on a beat other than the      The line in progress ends early and is
first of a line                     completed as above. The TUSER beat then
                                    starts a new burst. SHORT_LINE is set.
no TLAST on the last pair           The line is complete at its last pair.
                                    Later beats are excess up to and including
                                    the next beat with TLAST, and are dropped.
                                    Each dropped excess beat sets LONG_LINE.
excess beat with TUSER              Never excess: it starts a new burst.
beat with TUSER while no set is     The burst is dropped: its beats and all
armed                               beats up to the next TUSER are dropped.
                                    DROPPED is set.
beat outside any burst (after a     Dropped. DROPPED is set.
core reset, before the first
TUSER)
==================================  ===========================================

A zero-valued pair has dI = dQ = 0 on both bins, so it adds nothing to a sum,
but it starts or completes slots like any other pair. A completed line
therefore always gives a full output line. The zero-fill stall is the only
stall in a well-formed stream besides the one of section 5.3 and output
back-pressure.

5.3 Burst start and commit
--------------------------

A TUSER beat never waits for its seeds, except where the armed set is still
being computed (status BUSY): the beat then waits in the input buffer until the
set is ready. BUSY lasts at most 1,200 core cycles after a commit. A commit
during a burst changes only the armed set and never the burst in progress.

6. Register port
================

6.1 Handshake
-------------

An access is a four-phase handshake on ``clk_reg``. The master drives
``reg_we``, ``reg_addr`` and ``reg_wdata`` and raises ``reg_req``, and holds
them until it sees ``reg_ack``. The block performs the access once, in the
``clk_core`` domain, then raises ``reg_ack``. For a read, ``reg_rdata`` is
valid while ``reg_ack`` is high. The master then lowers ``reg_req``, and the
block lowers ``reg_ack``. A new request may be raised once ``reg_ack`` is low.

``reg_ack`` rises within 6 ``clk_reg`` cycles plus 8 ``clk_core`` cycles of
the rise of ``reg_req``: 2 ``clk_reg`` cycles to sample ``reg_req`` and launch
the request toggle, 6 ``clk_core`` cycles for the crossing and the access (one
of them for the phase of the synchronizer), 4 ``clk_reg`` cycles for the
return crossing (one of them for phase), and one ``clk_core`` cycle for the
wires of each crossing, which the constraints bound to one core period. With
``clk_core`` at 155 MHz and ``clk_reg`` at 50 MHz that is at most
120 ns + 51.6 ns, about 172 ns. ``reg_ack`` falls at the second rising edge of
``clk_reg`` after ``reg_req`` falls, in the front end alone, whatever
``clk_core`` does. A read and a write are performed at the same point of an
access (the one ``clk_core`` cycle of its access strobe), so the outcomes of
the interface document, section 3.6, for an access in the cycle of an event
apply to both alike.

A request toggle carries the access into ``clk_core`` through a two-flop
synchronizer and two further flops, and a return toggle carries the
acknowledge back the same way. The address, write data and read data are held
in registers that do not change while their toggle is in flight, so they cross
as qualified buses.

6.2 Accesses and resets
-----------------------

A reset of either domain clears both ends of the handshake (section 3.2). An
access in flight when a reset is asserted may have been performed or not. At
``rst_reg_n`` it is never acknowledged. At ``rst_core_n`` it can still be
acknowledged if it was performed before the assertion, but only at one of the
first three rising edges of ``clk_reg`` after it. After the third of these
edges ``reg_ack`` is low until the reset ends. A reset repeats no access by
itself, and no access is started that the master did not request. If ``reg_req`` is still high when the reset ends, that
request is taken as a new one, with ``reg_we``, ``reg_addr`` and ``reg_wdata``
as they stand when it is sampled, even if it was acknowledged before the
reset, and it is performed and acknowledged once. An access may start in the
first ``clk_reg`` cycle after ``rst_reg_n`` is released.

7. Registers
============

The register map, its fields and the outcome of every access that can meet
another are given in the interface document, section 3. All registers are
in the ``clk_core`` domain.

8. Pipeline
===========

Every register stage of the datapath advances under one enable, ``advance``,
which is low only when the output buffer is nearly full. Bubbles flow through
the pipeline with their valid bit low. Every beat carries its own control:
the coefficient bank, r, the slot start and complete flags, and its first,
last and burst-start marks. Both coefficient banks stay selectable at every
stage. The read of a pair's record and its write-back are no more than 8
``advance`` steps apart, and the next read of that record is at least 32
steps later, because every line has at least 32 pairs. The units are listed below in
data-flow order.

==========================  =====================================================
Unit                        Function
==========================  =====================================================
``azdec_axis_in``           input skid buffer, 2 entries
``azdec_line_ctrl``         pair address, line count, decimation phase, burst
                            start, zero-fill, excess beats
``azdec_seed``              seeds across lines, initial values at commit
``azdec_phase_gen``         phase recursion across a line (deramp and reramp)
``azdec_phasor_rom``        phase to cosine and sine (two per recursion)
``azdec_deramp``            conjugate multiply and rounding (one per lane)
``azdec_polyphase``         four taps times sample and rounding (one per lane)
``azdec_psum``              read, add or start, and write-back over twelve SRAMs
``azdec_reramp``            completed sums times phasor (one per lane)
``azdec_out``               rounding, saturation, saturation flag and output
                            buffer
``azdec_regs``              register map (``clk_core``)
``azdec_reg_port``          request front end (``clk_reg``) and crossing
==========================  =====================================================

Each SRAM is used through ``azdec_psum_ram``: port A reads and port B writes,
both on ``clk_core``, with A_DLY and B_DLY tied high, the write mask all ones
and the BIST inputs inactive. The record of pair j is at address j. Lane 0's
192 bits are in SRAMs 0 to 5 and lane 1's in SRAMs 6 to 11, in slot order.
The read data goes straight into a register with no logic in front of it.

9. Speed grades (release 2.0)
=============================

9.1 Grades
----------

One layout is signed off at two grades. Only the ``clk_core`` period, its
setup uncertainty (3% of the period) and the bound on crossings and
asynchronous inputs (one core period) differ:

===========  ==========================  ===================  ==================
Grade        ``clk_core`` (slow corner)  ``func`` range       Input rate
===========  ==========================  ===================  ==================
155 MHz      6.45 ns                     25 MHz to 155 MHz    310 Msample/s
175 MHz      5.714 ns                    25 MHz to 175 MHz    350 Msample/s
===========  ==========================  ===================  ==================

``clk_reg`` (50 MHz), scan shift (25 MHz), hold uncertainty, derates, port
budgets as shares of each clock's own period, the outline and the pin map are
the same at both grades. The function is release 1.1's bit for bit,
``SATURATED``, ``SAT_COUNT`` and ID version 2 included.

9.2 Plan for 175 MHz
--------------------

The plan below was written from the first synthesis and placement of
release 1.1's RTL at 5.714 ns, with scan flops, clock gates, 5% OCV and
0.172 ns of setup uncertainty at the slow corner, before any change.

Measured first. Placed with ideal clocks, release 1.1's netlist missed
5.714 ns by 0.647 ns on the SRAM read paths and by up to 0.414 ns on paths
of every datapath unit: the sum's start select (``azdec_polyphase`` to
``azdec_psum``, 0.414 ns), the deramp products (0.369 ns), the phasor
lookups (0.284 ns) and the polyphase products (0.278 ns); 565 endpoints
failed. Each datapath unit synthesized on its own met 4.0 ns. The whole
block missed because synthesis, with the clock given, found the SRAM read
path out of reach (the macro's late-derated access alone is 5.67 ns) and
then relaxed every other path to the same miss. With the SRAM clock lead of
section 9.3 in the synthesis constraints and a free period traded at 1% of
period for 1% of area, the same RTL placed at a worst slack of -0.063 ns
(1.1% of the period) on 3 endpoints. Synthesized cell area rose by 3.5%,
and placed cell area fell by 1.2%, because placement had less to repair.

New stages by unit: none. The plan's extra stage in each multiplier, with
round-half-even folded into its final adder, is not needed, because no path
of a unit is longer than 4.0 ns of logic. The RTL of release 2.0 is release
1.1's; what changes is synthesis (constraints and mode) and the clock tree.

=========================  ==================================  ==================
Item                       Release 2.0                         Release 1.1
=========================  ==================================  ==================
Flops                      10,465 (no new stage)               10,465
Placed utilization         67.7% (final layout, run 021)       67.9%
Read to write-back         at most 8 ``advance`` steps         the same
                           (bound 16)
Next read of a record      at least 32 steps later             the same
Output buffer              head and 3 entries, threshold 3     the same
                           (``advance`` low from 3 held
                           beats), 1 cycle of ``advance``
                           latency
``m_axis_tready``          not registered; drives the          the same
                           buffer's pointers and valid
Phase loop                 one cycle; the loop registers       the same
                           drive only the loop and their
                           duplicates ``p_out`` and ``d_out``
SRAM clock lead            at least 0.75 ns at the tree        one tree level
                           (section 9.3)
=========================  ==================================  ==================

Because ``advance`` keeps its one cycle of latency, the beats in flight after
it falls are unchanged, and the output buffer keeps its depth and threshold.
With a threshold of h held beats and d cycles of ``advance`` latency the
buffer must hold h + d beats (head included), and h must stay at 3 or more,
since a steady fill with ``m_axis_tready`` high keeps 2 beats held and must
never lower ``advance``. Today h = 3 and d = 1 fill the 4 places exactly. A
later change that adds a cycle of ``advance`` latency must add an entry; a
lower threshold would stall the input under a steady fill.

Read, update and write-back of a record advance together under ``advance``,
so their distance is counted in ``advance`` steps, not clock cycles: the
read and the write-back of a record are at most 8 steps apart, and the next
read of the same record comes at least 32 steps later, because every line
has at least 32 pairs. While ``advance`` is low the read data waits in the
record register, which is clocked only on an ``advance`` step after a read.

Acceptance does not rest on the first placement. The slack, the count of
failing endpoints and the global-route overflow are recorded after the
clock tree, global routing and detailed routing with extracted wires, at
both corners and in both modes. If the routed layout misses 5.714 ns, the
fallback is one more stage in each multiplier (round-half-even folded into
the final adder) and a register at the boundary between ``azdec_polyphase``
and ``azdec_psum``; it changes the architecture and returns to review. If
175 MHz is missed after three such attempts, release 2.0 is signed off at
155 MHz from the best layout and the miss is listed.

9.3 SRAM clock lead and input budgets
-------------------------------------

The read data of each SRAM goes straight into a record register. At the slow
corner the macro's clock-to-output is 5.25 to 5.40 ns, 5.51 to 5.67 ns with
the 5% late derate, and the record register (a scan flop) needs 0.29 to
0.35 ns of setup. With 0.172 ns of uncertainty and up to 0.10 ns of wire,
the SRAM clock pins must reach their edge at least
5.67 + 0.10 + 0.35 + 0.172 - 5.714 = 0.58 ns before the record registers,
counted with the late derate on the SRAM's own clock branch and the early
derate on the registers'. Taken nominally, the derates cost 5% of the lead
and 10% of the unshared SRAM branch (a new buffer and its wire, about
0.3 ns), so the nominal lead must be at least (0.58 + 0.03) / 0.95 = 0.64 ns.
The first placement, with no lead, missed the read path by 0.647 ns, which
sets the same floor. The clock tree stage gives every SRAM a buffer beside
its clock pins, fed from the nearest tree net with room under the fanout
limit that gives a lead of at least 0.75 ns at the slow corner. Because the
tree nets of the right arrival are often full, the leads come out between
about 1.0 and 1.8 ns. The timing document gives the lead of each SRAM at
each corner.

The lead is taken from the SRAM inputs, which are launched at the registers'
latency and captured at the SRAM's earlier edge. With the derates a lead of
L costs them 1.05 L + 0.03 ns. The read enable (A_MEN) has the longest
path, from ``u_out.advance`` through the ``advance`` qualification. In the
release 2.0 layout this path takes 2.82 ns from the register's clock pin to
the pins of ``u_ram2`` and ``u_ram5`` at the slow corner, late derated, and
needs 0.43 ns of setup in the slow view (A_MEN rise constraint at
0.06 ns of clock and 0.18 ns of data transition). At 5.714 ns the read
enable therefore reaches zero slack at a lead of
(5.714 - 0.172 - 2.82 - 0.43 - 0.03) / 1.05 = 2.15 ns, which is the
ceiling. The write enable (B_MEN) reaches zero slack at 2.39 ns, the
addresses at 2.50 ns and the write data at 3.69 ns, and B_WEN is tied. The
155 MHz grade leaves 0.71 ns more on every path, so the faster grade sets
the ceiling for both grades.

At the fast corner the lead adds to the hold of the SRAM inputs and takes
from the hold of the read data into the record registers. The fast view
gives a clock-to-output of at least 1.874 ns (A_DOUT fall at the least
input transition and load), 1.780 ns with the early derate. The record
register (sg13g2_sdfrbpq_1 or _2) needs -0.10 to -0.01 ns of hold in the
fast view at the SRAM's output transitions, and none is counted. With
0.05 ns of hold uncertainty and 10% of the SRAM's own branch (0.01 ns),
the read data holds up to a fast-corner lead of
(1.780 - 0.05 - 0.01) / 1.05 = 1.64 ns.

The project's timing check measures the lead at both corners. The fast
tree is quicker, and in the release 2.0 layout the fast-corner lead of
every SRAM is 0.37 to 0.44 of its slow-corner lead. The slow window
therefore maps to 0.64 x 0.37 = 0.24 ns and 2.15 x 0.44 = 0.95 ns at the
fast corner, well inside the hold ceiling of 1.64 ns, so the enable setup
sets the ceiling at both corners. The check fails when the lead of any SRAM
lies outside the window of its corner. The windows and the leads of the
release 2.0 layout are listed below:

======  =======  =======  ===============
Corner  Floor    Ceiling  Release 2.0
======  =======  =======  ===============
slow    0.64 ns  2.15 ns  0.95 to 1.76 ns
fast    0.24 ns  0.95 ns  0.36 to 0.72 ns
======  =======  =======  ===============

The sign-off's slack check times every SRAM input at both grades.


10. Spare cells (release 2.1)
=============================

Release 2.1 is a new base-layer revision of release 2.0 with spare cells in
its layout. The spares serve later changes of function made in metal only:
such a change keeps every cell, its master, its place and the fill (the
base layers) and changes Metal1 to TopMetal1 and their vias. The RTL,
function, benches, outline, pin map and ID (version 2) are release 2.0's.
Because the spares are made before the chains are stitched and before the
timing-driven placement, the chains, placement, clock tree and routes are
built anew, and both grades are signed off again at both corners. If the
spares cost 175 MHz and three different attempts miss it, release 2.1 is
signed off at 155 MHz from the best layout and the miss is listed. The
spares have no counterpart in the RTL, and the synthesized cell figures
(118,027 cells, 10,465 flops) do not count them.

10.1 Cluster
------------

The spares stand in clusters. A cluster holds 29 logic cells of types that
the design already uses, chosen from what ECO 1 needed (22 flops and 279
gates around the register file and the output stage), 2 antenna diodes and
the tie cells that hold the inputs:

===============================================  ========  ==========
Cells                                            Count     Area (um2)
===============================================  ========  ==========
``sg13g2_sdfrbpq_1`` (the design's scan flop)    2         127.0
``sg13g2_nand2_1``, ``sg13g2_nor2_1``            4 + 4     58.1
``sg13g2_nand3_1``, ``sg13g2_nor3_1``,           2 each    72.6
``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
``sg13g2_xor2_1``, ``sg13g2_xnor2_1``            2 + 1     43.5
``sg13g2_mux2_1``                                2         36.3
``sg13g2_inv_2``, ``sg13g2_buf_4``               4 + 2     58.1
``sg13g2_antennanp`` (diodes)                    2         10.9
``sg13g2_tielo``, ``sg13g2_tiehi``               8 + 1     65.3
Cluster                                          40        471.8
===============================================  ========  ==========

The 27 gates have 58 inputs and the flops 2 data inputs, 60 pins held low.
At the library's fanout limit of 8 they need 8 tie-low cells; the 2 reset
pins share one tie-high cell. The diodes are left open, for the repair of
long wires in a later change, which cannot add a diode. A cluster is laid
out as a block of four rows about 35 um wide, so its cells lie within
about 20 um of its place (the mean of its cells' centres).

10.2 Count and places
---------------------

The clusters stand on a grid found from the macro rows and the core, so that
every standard-cell site lies within 250 um (Manhattan) of a cluster's
place. The regions are the placeable areas, halos left out:

==================  ====================  ===============  ===================
Region              Placeable size (um)   Clusters         Greatest distance
==================  ====================  ===============  ===================
west, east (each)   310.2 x 1,421.3       2 columns of 5   77.6 + 142.1 = 220
south, north        2,189.1 x 190.0       a row of 9       121.6 + 95.0 = 217
channel (each)
centre band         2,189.1 x 373.4       2 rows of 8      136.8 + 93.4 = 230
==================  ====================  ===============  ===================

A cluster stands at the centre of each equal cell of its region, and the
greatest distance is half the cell's width plus half its height. One column
in an end region gives 297 um and four rows 255 um. Eight clusters in a
channel would give 232 um and seven in the centre band 249.8 um; the counts
above keep at least 20 um for the legalization of the clusters and of the
cells around them. That makes 54 clusters.

The global route of release 2.0 is tightest in the south channel by the
east macro of the south inner row. There the channel's row of 9 spans only
up to the west edge of the channel's last 250 um, and its last cluster
stands on that edge. The bound for the sites east of it is 350 um; most of
them are nearer to the east region's clusters.

A register-map change reaches ``u_regs`` and an output change ``u_out``.
Each of these units has a zone, the places within 300 um (Manhattan) of the
mean place of its cells, which must hold at least 12 spare flops and 120
spare gates (the 27 gates of a cluster count, flops, diodes and ties do
not). That is 6 clusters a zone. The scan stage adds clusters around the
unit's mean place after its rough placement, on a square spiral of 60 um
steps at least 120 um from every other cluster, until the zone holds 6:
4 for ``u_regs`` (mean place 881, 645 um) and 3 for ``u_out`` (2,792,
681 um). The design has 61 clusters: 2,440 cells, 122 spare flops, 1,647
spare gates and 28,780 um2, 1.6% of the 1.78 mm2 of cell area.

The units move in the timing-driven placement that follows. The figures of
the final layout, measured from every tenth site and both ends of each row
segment (140,380 sites) to the nearest cluster's place, are given below:

===========================  =========  ==============================
Item                         Bound      Release 2.1 (final layout)
===========================  =========  ==============================
west, east region            250 um     220.2, 227.6 um
south, north channel         250 um     207.7, 212.6 um
south channel, last 250 um   350 um     261.0 um
centre band                  250 um     230.1 um
``u_regs`` zone              12, 120    8 clusters, 16 flops, 216
                                        gates, around 1,024, 619 um
``u_out`` zone               12, 120    7 clusters, 14 flops, 189
                                        gates, around 2,794, 727 um
===========================  =========  ==============================

10.3 Wiring
-----------

The wiring rule differs by kind:

==========  ==================================================================
Kind        Rule
==========  ==================================================================
gates       every input on a tie-low cell of its cluster, output unloaded,
            ``dont_touch``
ties        at most 8 pins, all in the cluster, ``dont_touch``
diodes      pin open, ``dont_touch``
flops       D low and RESET_B high from the cluster's ties, CLK on a leaf of
            the ungated ``clk_core`` tree, SCE on the ``scan_en`` tree, SCD
            and Q only in a scan chain; not ``dont_touch``, because the tree
            builder must take the clock pin
==========  ==================================================================

The two flops of the cluster nearest the ``clk_reg`` registers take
``clk_reg`` leaves and the ``clk_reg`` chain instead. Repair, resizing and
buffering never use or move a ``dont_touch`` cell, but legalization after
the clock tree and repair may shift any spare by a few sites. A change that
uses a spare flop needs no clock edit and finds the flop already in a chain.

10.4 Stage and cost
-------------------

The scan stage makes the clusters after its rough global placement and
before the chains are stitched. The spare flops join the domain of the
clock on which they were made and are stitched by location with the rest,
so the 15 ``clk_core`` chains grow from at most 693 to 701 flops and the
``clk_reg`` chain from 83 to 85. The clusters stay fixed at their grid
points through the timing-driven global placement and are legalized with
the rest. The clock tree takes the spare flops as sinks of the ungated
tree. The cost in the placed layout is given below; utilization is cell
area over the core less macros and halos, and density cell area over each
region less macros and halos:

=====================  ===========  ===========
Figure                 Release 2.0  Release 2.1
=====================  ===========  ===========
placed utilization     67.7%        68.5%
south channel          66.9%        67.1%
north channel          69.6%        68.8%
centre band            66.4%        68.9%
west region            66.5%        66.3%
east region            64.1%        64.6%
=====================  ===========  ===========

The spares' inputs are constant and their outputs unloaded, so power rises
only by the clock load of 122 flops. The sign-off's equivalence check
compares the outputs and registers that the RTL has, and the spare flops
have no counterpart there.

10.5 Limits of the spare set
----------------------------

The spare set has no delay cell, no clock gate and no flop with a set pin:
a hold repair uses buffers, a register with a reset value of 1 takes an
inverter on each side, and a gated register takes a mux. A spare flop's
RESET_B is tied high; a register that needs the core reset moves it to a
leaf of the reset tree with room under the fanout limit. Only two spare
flops are on ``clk_reg``. ECO 1 needed 17 flops in ``u_regs``, more than
its zone holds, so a change of that size also takes clusters farther away.
A diode helps only near the gate that it protects; a long new wire is
repaired first by a change of layer. The ID constant is folded into the
register read logic, so a metal-only change that raises the version adds
the ID address decode from spare gates to the read data bits that change.


11. ECO 2: short-line count (release 2.2)
=========================================

Release 2.2 is release 2.1's base layers with one change of function made
in metal only: the register SHORT_COUNT at 0x07 and ID version 3
(interface, section 3.8). Every cell of release 2.1, its master and its
place, fill and decap included, stays; only Metal1 to TopMetal1 and their
vias change. The change is the numbered patches in ``eco/`` on a copy of
the RTL, model, cases and benches, and a scripted stage on release 2.1's
routed database (``make eco-route-all``), which fails unless its start DEF
is release 2.1's (md5 ab1905cfb33b1eb0d66cd999b69b7426).

11.1 Cones by register
----------------------

=======================  ==================================================
Register or net          Cone of the patched RTL
=======================  ==================================================
SHORT_COUNT[7:0]         next = k ? e : (e ? min(count + 1, 0xFF) : count)
                         for bit 0, and k ? 0 : ... for bits 7:1, where
                         e is ``evt_short_line`` and k a write at 0x07
``rdata_q[7:0]``         at 0x07 the count, at 0x03 SAT_COUNT, otherwise
                         unchanged
``rdata_q[0]`` at 0x00   the ID constant's bit 0 (1), no longer forced to 0
=======================  ==================================================

The patched RTL is synthesized in full (``make eco-synth``); that netlist is
the ECO configuration's synthesized netlist. No tool computes a functional
patch, so the counter's cone is mapped by hand onto the spare masters in
``eco/short_count_edit.tcl``, in four slices of two bits. With c_N = (all
bits below N are 1) and not full, the next state is ``~k & count_N`` without
an event, and with one ``~k & (count_N ^ c_N)`` for bits 7:1 and
``k | ~count_0 | full`` for bit 0. A mux2 per bit picks between the two by
the event, because the event arrives last in the cycle. The carry leaves
each slice on an inv_2 and the full flag comes back from the last slice
on a buf_4. The decodes are written in nets of release 2.1:

==================  ==========================================================
Net                 Function
==================  ==========================================================
``address01``       address bits 1:0 are 3 (``u_regs._2884_``)
``upper_zero``      address bits 7:4 are 0 (``rebuffer22468``)
``access``          the one-cycle strobe of a performed access, which also
                    loads ``rdata_q`` (``rebuffer31173``)
``select37``        address01 & upper_zero & access & ~address3 (0x03 or 0x07)
k                   select37 & address2 & ~write_enable_n (a write at 0x07)
==================  ==========================================================

Because k carries the access strobe, it is high for one cycle per write. The stage first evaluates the mapped gates on every count, event and
decode input against this function (``checks/eco2_cone.py``, 32,768 cases;
its negative test swaps bit 0's mux inputs), and the equivalence proof of
the ECO's netlist against the patched RTL is the sign-off of the mapping.

11.2 Gates by master
--------------------

The ``u_regs`` zone holds 8 clusters, 16 spare flops and 216 spare gates
(section 10.2): 39, 40, 41, 48, 54, 55, 56 and 57. The change takes 8
flops and 83 gates from six clusters (47, 39, 55 and 54 for the slices, 57
and 56 for the decodes and the read path), all but 47 in the zone, and 3
buf_4 beside the drivers of the address nets that it taps, one in cluster
40 and two in cluster 20. The zone keeps 10 free flops and 145 free
gates. The cells taken are listed below by master:

==================  =====  =================================================
Master              Taken  Use
==================  =====  =================================================
``sdfrbpq_1``       8      the count's flops, two a cluster
``mux2_1``          9      next state by the event (8); read of bit 1
``nor2_1``          19     held and stepped values (15); decodes (4)
``inv_2``           14     count complements (8), carry (3), clear (1),
                           address bit 2 (2)
``nand2_1``         13     carry (5), decode (1), SAT_COUNT read (7)
``nand3_1``         9      carry, full flag and bit 0's step (7), decodes (2)
``xor2_1``          7      toggles of bits 7:1
``o21ai_1``         7      read of bits 0 and 7:2
``buf_4``           8      event (2), clear (2), full flag (1), address
                           taps (3)
==================  =====  =================================================

Each gate takes the free spare of its master nearest to its hint, by query
(``nearest_spare``, ``take_spare``): a slice's gates stand by its flops,
the event's buffers and the address taps by the drivers of their nets, the
decodes by the first decode gate, and the read gates by SAT_COUNT's flops. The flops are named by
cluster, so that each pair of bits has its logic beside it. Six spares
whose pins the held wires of release 2.1 block are left out (markers of the
first routes, run 034).

11.3 Read path (J1)
-------------------

``rdata_q`` ends the crossing from the register port's held address, bounded
at one core period; on release 2.1 at 5.714 ns its bits 7:0 have +0.340 to
+1.247 ns on the deep path through the read mux, the SAT_COUNT overlay's
select +2.62 ns and its data input +4.5 ns (run 034). So nothing is added
behind the read mux. The overlay gate of bit N is an a22oi whose A pair is
the deep path and whose B pair is SAT_COUNT's bit (B1) and the 0x03 select
(B2); an inverter follows it for the true bits, and bit 1 is taken
inverted, with its A pair forced low at 0x03 by the a21oi ``u_regs._4422_``
(B1 on the 0x03 select). The count enters on the overlay's data input (B1 of
the a22oi of bits 7:0), picked by address bit 2:
``read_N = o21ai(~address2, ~count_N, nand2(~address2, sat_count_N))``,
and bit 1, which holds the complement there, takes a mux2. The plan gave
each bit a mux2; the zone has 12 usable mux2 within 300 um of the overlay
and the next state needs 8 of them, so the read path takes the o21ai form,
the same function. The overlay's select widens from 0x03 to 0x03 or 0x07
(``select37``, active high) on the B2 pins of bits 7:0 and on B1 of
``u_regs._4422_``, so bit 1's A pair is also forced low at 0x07. Bits 15:8
of SAT_COUNT keep their own 0x03 select, so they read 0 at 0x07. Three nets of
the address decode (address bits 1:0, 2 and 3) lie on the deep paths, so
the change taps each through a buf_4 beside its driver; each net then gains
one short branch, and the stage's timing at 175 MHz gives +0.285 ns at
``rdata_q`` against +0.340 ns on release 2.1 (run 035), and hold there is
+0.385 ns or more at the fast corner. The ID's bit 0 override (A2 of the
overlay gate of bit 0, ``u_regs._4423_``, low at 0x00 in release 2.1)
moves to the active-low 0x03 select (``rebuffer36630``), which is high at
0x00. The deep path gives bit 0 of the ID constant there, which is 1,
because the netlist folds the ID as 0x415A4401 with bit 0 forced to 0
(section 10.5), so the ID reads 0x415A4403. At 0x03 the A pair of bit 0
is now masked, as the B pair gives SAT_COUNT.

11.4 Unused inputs (J2)
-----------------------

An input that a taken gate leaves unused is held at its non-controlling
value: OR-type inputs (nor2, nor3, B1 of a21oi, A1 and A2 of o21ai) low
from a tie-low cell of its cluster, AND-type inputs (nand2, nand3, A1 and A2
of a21oi, B1 of o21ai) and a mux2's select high from the cluster's tie-high
cell. The hand mapping uses every input of its gates, so no input of ECO 2
is held; the rule is in the stage and in the floorplan check's rule for
taken spares, whose negative test holds a taken a21oi input low.

11.5 Reset and clock of the counter's flops
-------------------------------------------

The flops are spare flops, on leaves of the ungated ``clk_core`` tree and in
their scan chains, so their clock, SCE, SCD and Q chain wiring stays. D
moves from the tie-low net to the slice's mux2 and RESET_B from the
cluster's tie-high net to the nearest RESET_B net of ``u_regs``'s flops
with room under the fanout limit of 8. Every ``u_regs`` flop with a reset
pin (787 with the spare flops) is on one reset tree, from the core reset
synchronizer (``u_rst_core_sync``); the equivalence check compares each register's reset with
the synthesized netlist's, so a flop on another reset fails it. Recovery
and removal of the eight flops are timed with the rest (+1.47 ns recovery
at 175 MHz, run 035). Only spare flops whose clock pin is on the
``clk_core`` tree are taken; the two ``clk_reg`` spare flops stand in
cluster 20.

11.6 Wires, hold and antennas
-----------------------------

The stage routes only the nets that it touches and holds every other wire:
in a scratch session from the DEF every other net becomes a special net
with its shapes, the touched nets route on Metal2 to Metal5, and their
wiring is spliced into the edited DEF. A held net beside which the route
leaves a marker is released and routed again with the touched ones, up to
four rounds; the stage fails unless the last round ends without a marker.
It prints the touched nets, the spares taken by master and cluster and the
longest new wire. Long wires are driven by spare inv_2 and buf_4 cells (the
carry, event, clear and full nets); no repair step may add a cell. A held net
on the clock tree is never released, and a marker on one stops the stage.
The new paths end at the spare flops, on the ``clk_core`` tree, and at
``rdata_q[7:0]``. On the extracted route at the fast corner the worst hold
is +0.150 ns at the spare flops and +0.385 ns at ``rdata_q`` (run 035). The
event reaches the spare flops 3.5 ns after their launch clock (5.69 ns
after the clock source, with 2.2 ns of clock latency), and they capture it
with 1.9 to 2.0 ns of latency, so its setup slack at 175 MHz is +0.672 ns,
and the carry with the full flag's round trip +2.39 ns (run 035). Antennas are checked on the
routed layout; a violation is repaired by a change of layer or a spare
diode, since no diode can be added.

11.7 Masks
----------

The change may alter Metal1 to Metal5 and Via1 to Via4, and no other layer.
The base layers below Metal1 must not differ, and TopVia1 and TopMetal1,
which carry the power grid and some long signal wires, must not either: a
touched net loses its wires and routes again on Metal2 to Metal5, so the
change taps no net that has wires on TopMetal1. The block has no TopMetal2
and no metal fill, so no fill is redone. The GDS of release 2.2 is compared with release 2.1's layer
by layer (``make eco-gds-compare``), which fails on any other changed
layer; the changed layers are the mask set.

11.8 Sign-off
-------------

Release 2.2 is signed off on one ECO database at both grades, under the
same limits as release 2.1:

======================  ==================================================
Item                    Value
======================  ==================================================
configurations          ``azdec_eco2`` (155 MHz), ``azdec_eco2_175mhz``
                        (175 MHz), release 2.1's modes and SDCs
benches                 the patched bench (twelve runs), the patched
                        saturation bench; the reset bench on the RTL
frozen                  start: release 2.1's routed DEF; kept: base
                        layers, clock tree, pins, pin order, outline
goals                   0 cells added, removed, resized or moved; nets
                        rerouted at most the stage's count (168)
fallback                if 175 MHz is missed after three attempts, 155 MHz
                        with the miss listed
======================  ==================================================

The patched bench checks each SHORT_COUNT outcome of interface section 3.6
(a clearing write in the cycle of an event, a read in the cycle of a count,
the hold at 0xFF, the W1C of SHORT_LINE and the write of SHORT_COUNT apart),
ID 0x415A4403, bits 31:8 of 0x07, each reset alone and an access in the
first cycle after each reset. The sign-off runs it on the ECO's final
netlist too (``gatesim``), and the equivalence checks prove the final
netlist equal to the patched RTL's synthesized netlist and to the RTL,
which covers every address of the read path. The counter's flops keep
their spare names; the sign-off's equivalence check passed on them without
a name map (runs 035 and 036), and the project's proof (``make eco-equiv``)
gives them the patched synthesis's register names first.

12. ECO 3: register port resets (release 2.3)
=============================================

Release 2.3 is release 2.2's base layers with the reset structure of the
register port handshake of section 3.2, made in metal only. The ID stays
0x415A4403, so releases 2.2 and 2.3 read the same version, and a chip that
needs to tell them apart must do so by its own records. The change is patch
``eco/0007-rtl-reset-handshake.patch`` on ECO 2's patched copy and a
scripted stage on release 2.2's routed database (``make eco3-route-all``),
which fails unless its start DEF is release 2.2's (md5
88c04c59d1b5fef28a180b5427f5beb5). The edit in ``eco/reset_handshake_edit.tcl``
is given below in nets of release 2.2.

=====================================  ==================================================
Change                                 Cells and nets
=====================================  ==================================================
each end's synchronizer cleared by     clear pins of ``u_front_rst_sync`` and
its own pin, the other pin as data     ``u_back_rst_sync`` from the pins' input buffers
                                       (``rebuffer23919``, ``rebuffer23917``), and the
                                       first stage's D from the other pin's buffer
test-mode bypass                       unchanged: both ends out of reset while both
                                       pins are high (``u_reg_port._330_``)
toggles and held read data cleared     spare nor2 of a leaf of each end's reset tree
while both ends are held               (``rebuffer11303``, ``rebuffer11308``) and four
                                       spare inv_2 to 20 clear pins and two buffers of
                                       the core end's tree that drive read data alone
held request frozen in a front reset   spare mux2, hold = front_rst_n ? request : 1,
                                       feeds the select tree of the held bus in place of
                                       ``request``; the request logic and the scan chain
                                       that tap the tree take ``request`` (one spare
                                       inv_2 for the launch decode)
=====================================  ==================================================

The change takes 7 spare gates (clusters 20 and 01), adds, removes, resizes
and moves no cell, and reroutes 29 nets with every other wire held. The
equivalence proof of the ECO's netlist against the patched RTL is the
sign-off of the mapping.
