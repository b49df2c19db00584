# =============================================================================
# azdec_model.py  --  bit-exact reference model of azdec
# =============================================================================

import math

# =============================================================================
# Integer formats
# =============================================================================

def mod(x, w):
    return x & ((1 << w) - 1)


def wrap(x, w):
    x &= (1 << w) - 1
    return x - (1 << w) if x >> (w - 1) else x


def rhe(x, k):
    q = x >> k
    r = x - (q << k)
    h = 1 << (k - 1)
    if r > h or (r == h and q & 1):
        return q + 1
    return q


def sat16(x):
    return min(max(x, -32768), 32767)


def unpack_bin(word):
    return wrap(word, 16), wrap(word >> 16, 16)


def pack_bin(i, q):
    return mod(i, 16) | mod(q, 16) << 16


def unpack_beat(data64):
    return unpack_bin(data64), unpack_bin(data64 >> 32)


def pack_beat(bin0, bin1):
    return pack_bin(*bin0) | pack_bin(*bin1) << 32


# =============================================================================
# Phasor table
# =============================================================================

PHASE_BITS = 40
PHASE_MASK = (1 << PHASE_BITS) - 1
TABLE_POINTS = 1024
TABLE_PEAK = 131071


def table_entry_exact(r):
    return TABLE_PEAK * math.sin(2 * math.pi * (r + 0.5) / 4096)


def phasor_table():
    return [math.floor(table_entry_exact(r) + 0.5) for r in range(TABLE_POINTS)]


_TABLE = phasor_table()


def phasor(v):
    q = (v & PHASE_MASK) >> 28
    u = q >> 10
    r = q & 1023
    low = _TABLE[r]
    high = _TABLE[1023 - r]
    if u == 0:
        return high, low
    if u == 1:
        return -low, high
    if u == 2:
        return -high, -low
    return low, -high


# =============================================================================
# Seeds across lines
# =============================================================================

SEED_BITS = 60


def seed_coefficients(k0, k1, k2):
    return k0 << 16, (k1 << 8) + k2, 2 * k2


def time_terms(t0, d):
    return t0 * t0, 2 * t0 * d + d * d, 2 * d * d


def seed_terms(c, tau, bits=SEED_BITS):
    """S(c, tau) for one tau, or for each of a sequence of taus.

    bits below 60 keep fewer fraction bits; it exists only to show the drift
    of a short seed in check_phase_error.py.
    """
    if isinstance(tau, int):
        return mod(c * tau >> (89 - bits), bits)
    return tuple(seed_terms(c, t, bits) for t in tau)


class SeedRecursion:

    def __init__(self, k0, k1, k2, t0, d, bits=SEED_BITS):
        self.bits = bits
        taus = time_terms(t0, d)
        self.terms = [list(seed_terms(c, taus, bits))
                      for c in seed_coefficients(k0, k1, k2)]

    def copy(self):
        other = SeedRecursion.__new__(SeedRecursion)
        other.bits = self.bits
        other.terms = [list(t) for t in self.terms]
        return other

    def seeds(self):
        shift = self.bits - PHASE_BITS
        return tuple(value >> shift for value, _, _ in self.terms)

    def step(self):
        mask = (1 << self.bits) - 1
        for t in self.terms:
            t[0] = (t[0] + t[1]) & mask
            t[1] = (t[1] + t[2]) & mask


def line_seeds(k0, k1, k2, t0, d, lines=None, bits=SEED_BITS):
    """(P0, D0, E) of lines 0, 1, 2, ... of a recursion.

    Use t0 = T_START, d = DT for the deramp and t0 = T_OUT_START, d = 4*DT
    for the reramp. Without lines the generator never ends.
    """
    recursion = SeedRecursion(k0, k1, k2, t0, d, bits)
    n = 0
    while lines is None or n < lines:
        yield recursion.seeds()
        recursion.step()
        n += 1


# =============================================================================
# Phase across a line
# =============================================================================

def pair_phases(p0, d0, e, pairs):
    phases = []
    p, d = p0, d0
    for _ in range(pairs):
        phases.append((p, (p + d) & PHASE_MASK))
        p = (p + 2 * d + e) & PHASE_MASK
        d = (d + 2 * e) & PHASE_MASK
    return phases


# =============================================================================
# Deramp, polyphase filter and reramp
# =============================================================================

def deramp(i, q, c, s):
    return rhe(i * c + q * s, 10), rhe(q * c - i * s, 10)


def tap_index(s, q, r):
    return 4 * ((s - q) % 4) + 3 - r


def slot_starts(s, n):
    q, r = n >> 2, n & 3
    return n == 0 or (r == 0 and s == (q - 1) % 4)


def slot_completes(s, n):
    q, r = n >> 2, n & 3
    return r == 3 and s == q % 4


def tap_product(d, h):
    return rhe(d * h, 15)


def reramp_rounded(si, sq, c, s):
    return rhe(si * c - sq * s, 24), rhe(si * s + sq * c, 24)


def reramp(si, sq, c, s):
    return tuple(sat16(x) for x in reramp_rounded(si, sq, c, s))


def saturates(x):
    return x != sat16(x)


# =============================================================================
# Register map
# =============================================================================

ADDR_ID          = 0x00
ADDR_CONTROL     = 0x01
ADDR_STATUS      = 0x02
ADDR_SAT_COUNT   = 0x03
ADDR_K0          = 0x04
ADDR_K1          = 0x05
ADDR_K2          = 0x06
ADDR_T_START     = 0x08
ADDR_DT          = 0x09
ADDR_T_OUT_START = 0x0A
ADDR_STRIP_LEN   = 0x0B
ADDR_BANK        = 0x0C
ADDR_BANK0_TAP0  = 0x10
ADDR_BANK1_TAP0  = 0x20

ID_VALUE         = 0x415A4402
STRIP_LEN_RESET  = 512
SAT_COUNT_LIMIT  = 0xFFFF

REGISTERS = {
    "ID":          ADDR_ID,
    "CONTROL":     ADDR_CONTROL,
    "STATUS":      ADDR_STATUS,
    "SAT_COUNT":   ADDR_SAT_COUNT,
    "K0":          ADDR_K0,
    "K1":          ADDR_K1,
    "K2":          ADDR_K2,
    "T_START":     ADDR_T_START,
    "DT":          ADDR_DT,
    "T_OUT_START": ADDR_T_OUT_START,
    "STRIP_LEN":   ADDR_STRIP_LEN,
    "BANK":        ADDR_BANK,
}

# status bits
ARMED            = 1 << 0
BUSY             = 1 << 1
ACTIVE           = 1 << 2
ACTIVE_BANK      = 1 << 3
DRAINING         = 1 << 4
STRIP_LEN_ERR    = 1 << 8
SHORT_LINE       = 1 << 9
LONG_LINE        = 1 << 10
BANK_LOCKED      = 1 << 11
DROPPED          = 1 << 12
SATURATED        = 1 << 13

STICKY_BITS = STRIP_LEN_ERR | SHORT_LINE | LONG_LINE | BANK_LOCKED | DROPPED | SATURATED
TIMING_BITS = BUSY | DRAINING

# write outcomes
WRITE_DONE       = "done"
WRITE_IGNORED    = "ignored"
WRITE_REFUSED    = "refused"
WRITE_DRAINING   = "draining"

_SHADOW_ADDRESSES = (ADDR_K0, ADDR_K1, ADDR_K2, ADDR_T_START, ADDR_DT,
                     ADDR_T_OUT_START)


def tap_address(bank, k):
    return (ADDR_BANK1_TAP0 if bank else ADDR_BANK0_TAP0) + k


def strip_len_valid(value):
    return 64 <= value <= 512 and value % 2 == 0


# =============================================================================
# Parameter sets and bursts
# =============================================================================

class ParameterSet:

    def __init__(self, k0, k1, k2, t_start, dt, t_out_start, strip_len, bank,
                 bits=SEED_BITS):
        self.k0, self.k1, self.k2 = k0, k1, k2
        self.t_start, self.dt, self.t_out_start = t_start, dt, t_out_start
        self.strip_len = strip_len
        self.bank = bank
        self.deramp_seeds = SeedRecursion(k0, k1, k2, t_start, dt, bits)
        self.reramp_seeds = SeedRecursion(k0, k1, k2, t_out_start, 4 * dt, bits)

    @property
    def pairs(self):
        return self.strip_len // 2


class Burst:

    def __init__(self, params):
        self.params = params
        self.deramp_seeds = params.deramp_seeds.copy()
        self.reramp_seeds = params.reramp_seeds.copy()
        self.line = 0
        self.output_line = 0
        bins = params.strip_len
        self.sum_i = [[0] * bins for _ in range(4)]
        self.sum_q = [[0] * bins for _ in range(4)]


# =============================================================================
# Block model
# =============================================================================

class Azdec:
    """Timing-free model of azdec, driven in the block's order of events."""

    def __init__(self, seed_bits=SEED_BITS):
        self.seed_bits = seed_bits
        self.outputs = []
        self.reset_core()

    # -------------------------------------------------------------------------
    # Resets
    # -------------------------------------------------------------------------

    def reset_core(self):
        self.shadow = {addr: 0 for addr in _SHADOW_ADDRESSES}
        self.strip_len = STRIP_LEN_RESET
        self.bank = 0
        self.taps = [[0] * 16, [0] * 16]
        self.sticky = 0
        self.sat_count = 0
        self.armed = None
        self.active = None
        self.burst = None
        self.line_pairs = []
        self.excess = False
        self.draining_bank = None
        self.last_write = None

    def reset_reg(self):
        pass

    # -------------------------------------------------------------------------
    # Register port
    # -------------------------------------------------------------------------

    def status(self):
        value = self.sticky
        if self.armed is not None:
            value |= ARMED
        if self.active is not None:
            value |= ACTIVE
            if self.active.bank:
                value |= ACTIVE_BANK
        return value

    def read(self, addr):
        mask = 0xFFFFFFFF
        if addr == ADDR_ID:
            value = ID_VALUE
        elif addr == ADDR_STATUS:
            value = self.status()
            mask &= ~TIMING_BITS
        elif addr == ADDR_SAT_COUNT:
            value = self.sat_count
        elif addr in self.shadow:
            value = self.shadow[addr]
        elif addr == ADDR_STRIP_LEN:
            value = self.strip_len
        elif addr == ADDR_BANK:
            value = self.bank
        elif ADDR_BANK0_TAP0 <= addr < ADDR_BANK1_TAP0 + 16:
            bank, k = divmod(addr - ADDR_BANK0_TAP0, 16)
            value = self.taps[bank][k]
        else:
            value = 0
        return value, mask

    def locked_banks(self):
        banks = set()
        if self.armed is not None:
            banks.add(self.armed.bank)
        if self.active is not None:
            banks.add(self.active.bank)
        return banks

    def write(self, addr, data):
        """Perform a register write and return its outcome.

        WRITE_DRAINING marks a tap write that the model performs but that the
        block refuses while DRAINING is still high, because it names the bank
        of the previous active set. The caller must wait for DRAINING to clear
        before such a write, then call clear_draining().
        """
        data &= 0xFFFFFFFF
        outcome = WRITE_DONE

        if addr == ADDR_CONTROL:
            if data & 1:
                self.commit()
        elif addr == ADDR_STATUS:
            self.sticky &= ~(data & STICKY_BITS)
        elif addr == ADDR_SAT_COUNT:
            self.sat_count = 0
        elif addr in self.shadow:
            self.shadow[addr] = data
        elif addr == ADDR_STRIP_LEN:
            if strip_len_valid(data):
                self.strip_len = data
            else:
                self.sticky |= STRIP_LEN_ERR
                outcome = WRITE_REFUSED
        elif addr == ADDR_BANK:
            self.bank = data & 1
        elif ADDR_BANK0_TAP0 <= addr < ADDR_BANK1_TAP0 + 16:
            bank, k = divmod(addr - ADDR_BANK0_TAP0, 16)
            if bank in self.locked_banks():
                self.sticky |= BANK_LOCKED
                outcome = WRITE_REFUSED
            else:
                self.taps[bank][k] = data & 0xFFFF
                if bank == self.draining_bank:
                    outcome = WRITE_DRAINING
        else:
            outcome = WRITE_IGNORED

        self.last_write = outcome
        return outcome

    def clear_draining(self):
        self.draining_bank = None

    def commit(self):
        s = {addr: wrap(value, 32) for addr, value in self.shadow.items()}
        self.armed = ParameterSet(
            s[ADDR_K0], s[ADDR_K1], s[ADDR_K2],
            s[ADDR_T_START], s[ADDR_DT], s[ADDR_T_OUT_START],
            self.strip_len, self.bank, self.seed_bits)

    # -------------------------------------------------------------------------
    # Line control
    # -------------------------------------------------------------------------

    def beat(self, data64, last, user):
        if user:
            if self.line_pairs:
                self._end_line_early()
            self.excess = False
            if self.armed is None:
                self.burst = None
                self.sticky |= DROPPED
                return
            self._start_burst()
        elif self.burst is None:
            self.sticky |= DROPPED
            return
        elif self.excess:
            self.sticky |= LONG_LINE
            if last:
                self.excess = False
            return

        self.line_pairs.append(data64 & 0xFFFFFFFFFFFFFFFF)
        if len(self.line_pairs) == self.burst.params.pairs:
            self._complete_line()
            if not last:
                self.excess = True
        elif last:
            self._end_line_early()

    def _start_burst(self):
        previous = self.active
        self.active = self.armed
        if previous is not None and previous.bank != self.active.bank:
            self.draining_bank = previous.bank
        self.burst = Burst(self.active)

    def _end_line_early(self):
        self.sticky |= SHORT_LINE
        self.line_pairs.extend([0] * (self.burst.params.pairs - len(self.line_pairs)))
        self._complete_line()

    # -------------------------------------------------------------------------
    # Datapath
    # -------------------------------------------------------------------------

    def _complete_line(self):
        burst = self.burst
        pairs, self.line_pairs = self.line_pairs, []
        n = burst.line
        q, r = n >> 2, n & 3

        taps = [wrap(h, 16) for h in self.taps[burst.params.bank]]
        slots = [(burst.sum_i[s], burst.sum_q[s], taps[tap_index(s, q, r)],
                  slot_starts(s, n)) for s in range(4)]

        p0, d0, e = burst.deramp_seeds.seeds()
        phases = pair_phases(p0, d0, e, len(pairs))
        for j, word in enumerate(pairs):
            for lane in range(2):
                i, qv = unpack_bin(word >> (32 * lane))
                c, s = phasor(phases[j][lane])
                di, dq = deramp(i, qv, c, s)
                b = 2 * j + lane
                for sum_i, sum_q, h, start in slots:
                    pi = tap_product(di, h)
                    pq = tap_product(dq, h)
                    if start:
                        sum_i[b], sum_q[b] = pi, pq
                    else:
                        sum_i[b] = wrap(sum_i[b] + pi, 24)
                        sum_q[b] = wrap(sum_q[b] + pq, 24)

        burst.deramp_seeds.step()
        burst.line += 1
        if r == 3:
            self._emit_output_line(q % 4)

    def _emit_output_line(self, slot):
        burst = self.burst
        pairs = burst.params.pairs
        sum_i, sum_q = burst.sum_i[slot], burst.sum_q[slot]
        p0, d0, e = burst.reramp_seeds.seeds()
        phases = pair_phases(p0, d0, e, pairs)
        first = burst.output_line == 0

        for j in range(pairs):
            bins = []
            saturated = False
            for lane in range(2):
                b = 2 * j + lane
                c, s = phasor(phases[j][lane])
                rounded = reramp_rounded(sum_i[b], sum_q[b], c, s)
                saturated |= any(saturates(x) for x in rounded)
                bins.append(tuple(sat16(x) for x in rounded))
            self.outputs.append((pack_beat(*bins), j == pairs - 1, first and j == 0, saturated))
            self.count_output(saturated)

        burst.reramp_seeds.step()
        burst.output_line += 1

    # The model counts a beat when it is emitted. The block counts it when it
    # is transferred, so the two agree once every emitted beat has left.
    def count_output(self, saturated):
        if saturated:
            self.sat_count = min(self.sat_count + 1, SAT_COUNT_LIMIT)
            self.sticky |= SATURATED

    # -------------------------------------------------------------------------
    # Convenience
    # -------------------------------------------------------------------------

    def line(self, bins, user=False):
        """Send one well-formed line of (I, Q) bins, the first beat with user."""
        for j in range(0, len(bins), 2):
            self.beat(pack_beat(bins[j], bins[j + 1]),
                      j + 2 == len(bins), user and j == 0)

    def take_outputs(self):
        beats, self.outputs = self.outputs, []
        return beats
