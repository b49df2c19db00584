# =============================================================================
# test_model.py  --  self-tests of the azdec reference model
# =============================================================================

import random
import sys
import traceback
from fractions import Fraction

from azdec_model import *


def configure(model, taps, bank=0, strip_len=64, k0=0, k1=0, k2=0,
              t_start=0, dt=0, t_out_start=0):
    for k, h in enumerate(taps):
        assert model.write(tap_address(bank, k), h) == WRITE_DONE
    for addr, value in ((ADDR_K0, k0), (ADDR_K1, k1), (ADDR_K2, k2),
                        (ADDR_T_START, t_start), (ADDR_DT, dt),
                        (ADDR_T_OUT_START, t_out_start),
                        (ADDR_STRIP_LEN, strip_len), (ADDR_BANK, bank)):
        assert model.write(addr, value) == WRITE_DONE
    model.write(ADDR_CONTROL, 1)


def random_line(rnd, bins, amplitude=20000):
    return [(rnd.randint(-amplitude, amplitude), rnd.randint(-amplitude, amplitude))
            for _ in range(bins)]


def beats_of(bins):
    return [pack_beat(bins[j], bins[j + 1]) for j in range(0, len(bins), 2)]


ROTATING = dict(k0=2500 << 16, k1=1 << 22, k2=3 << 20,
                t_start=-(3 << 27), dt=157903, t_out_start=-(3 << 27) + 236854)


# =============================================================================
# Formats
# =============================================================================

def test_rhe_ties():
    assert [rhe(x, 1) for x in (1, 3, 5, 7)] == [0, 2, 2, 4]
    assert [rhe(x, 1) for x in (-1, -3, -5, -7)] == [0, -2, -2, -4]
    assert [rhe(x, 2) for x in (2, 6, 10, -2, -6, -10)] == [0, 2, 2, 0, -2, -2]
    assert [rhe(x, 2) for x in (3, 5, -3, -5)] == [1, 1, -1, -1]


def test_rhe_matches_exact_rounding():
    for k in (1, 2, 10, 15, 24):
        for x in list(range(-5000, 5000)) + [(2 * m + 1) << (k - 1) for m in range(-50, 50)]:
            assert rhe(x, k) == round(Fraction(x, 1 << k)), (x, k)


def test_wrap_and_saturation():
    assert wrap((1 << 23), 24) == -(1 << 23)
    assert wrap(-(1 << 23) - 1, 24) == (1 << 23) - 1
    assert wrap(0xFFFFFFFF, 32) == -1
    assert mod(-1, 60) == (1 << 60) - 1
    assert [sat16(x) for x in (40000, 32767, -32768, -40000, 5)] == [32767, 32767, -32768, -32768, 5]


def test_product_and_deramp_ranges():
    worst = 0
    for i in (-32768, 32767):
        for q in (-32768, 32767):
            for v in range(0, 1 << 40, 1 << 28):
                c, s = phasor(v)
                worst = max(worst, *map(abs, deramp(i, q, c, s)))
    assert worst < (1 << 23)
    assert abs(tap_product(-worst, -32768)) < (1 << 23)


# =============================================================================
# Phasor table
# =============================================================================

def test_table_values_and_ties():
    table = phasor_table()
    assert len(table) == 1024
    assert table == sorted(table) and 0 < table[0] and table[-1] == 131071
    for r, entry in enumerate(table):
        exact = table_entry_exact(r)
        assert abs(exact - entry) <= 0.5
        assert abs(abs(exact - entry) - 0.5) > 1e-6, r


def test_table_symmetry():
    quarter = 1 << 38
    for q in range(4096):
        v = q << 28
        c, s = phasor(v)
        assert phasor(v + quarter & PHASE_MASK) == (-s, c)
        assert phasor(((4095 - q) << 28) + 12345) == (c, -s)
        assert abs(c * c + s * s - 131071 ** 2) < 2 * 131071


# =============================================================================
# Seeds and phases
# =============================================================================

def test_first_line_seeds():
    k0, k1, k2, t0, d = 123456789, -2345678, 345678, -402653184, 157903
    seeds = next(line_seeds(k0, k1, k2, t0, d))
    c_p, c_d, c_e = seed_coefficients(k0, k1, k2)
    assert seeds == tuple(seed_terms(c, t0 * t0) >> 20 for c in (c_p, c_d, c_e))
    assert seed_terms(c_p, time_terms(t0, d)) == tuple(seed_terms(c_p, t) for t in time_terms(t0, d))


def test_pair_phases_quadratic():
    for p0, d0, e in ((1 << 30, 12345678, 987), (PHASE_MASK, PHASE_MASK - 5, PHASE_MASK - 77)):
        phases = pair_phases(p0, d0, e, 256)
        flat = [phase for pair in phases for phase in pair]
        for b in range(512):
            assert flat[b] == (p0 + b * d0 + b * (b - 1) // 2 * e) & PHASE_MASK


# =============================================================================
# Polyphase schedule
# =============================================================================

def test_slot_tap_schedule():
    slots = [None] * 4
    completed = 0
    for n in range(64):
        q, r = n >> 2, n & 3
        for s in range(4):
            term = (tap_index(s, q, r), n)
            slots[s] = [term] if slot_starts(s, n) else slots[s] + [term]
        done = [s for s in range(4) if slot_completes(s, n)]
        if r != 3:
            assert not done
            continue
        assert done == [q % 4]
        expected = [(k, 4 * q + 3 - k) for k in range(15, -1, -1) if 4 * q + 3 - k >= 0]
        assert slots[q % 4] == expected, (n, slots[q % 4])
        completed += 1
    assert completed == 16


def direct_outputs(params, taps, lines):
    """Filter of section 4.7 as a plain convolution, for comparison."""
    k0, k1, k2 = params["k0"], params["k1"], params["k2"]
    bins = len(lines[0])
    deramp_seeds = line_seeds(k0, k1, k2, params["t_start"], params["dt"])
    reramp_seeds = line_seeds(k0, k1, k2, params["t_out_start"], 4 * params["dt"])
    samples = []
    for line in lines:
        phases = [v for pair in pair_phases(*next(deramp_seeds), bins // 2) for v in pair]
        samples.append([deramp(i, q, *phasor(v)) for (i, q), v in zip(line, phases)])

    beats = []
    for m in range(len(lines) // 4):
        phases = [v for pair in pair_phases(*next(reramp_seeds), bins // 2) for v in pair]
        out = []
        clipped = []
        for b in range(bins):
            si = sq = 0
            for k in range(16):
                n = 4 * m + 3 - k
                if n >= 0:
                    si += tap_product(samples[n][b][0], taps[k])
                    sq += tap_product(samples[n][b][1], taps[k])
            rounded = reramp_rounded(wrap(si, 24), wrap(sq, 24), *phasor(phases[b]))
            out.append(tuple(sat16(x) for x in rounded))
            clipped.append(any(x < -32768 or x > 32767 for x in rounded))
        beats += [(pack_beat(out[j], out[j + 1]), j == bins - 2, m == 0 and j == 0,
                   clipped[j] or clipped[j + 1])
                  for j in range(0, bins, 2)]
    return beats


def test_filter_matches_convolution():
    rnd = random.Random(7)
    taps = [rnd.randint(-32768, 32767) for _ in range(16)]
    lines = [random_line(rnd, 64, 32767) for _ in range(26)]
    model = Azdec()
    configure(model, taps, **ROTATING)
    for n, line in enumerate(lines):
        model.line(line, user=n == 0)
    assert model.outputs == direct_outputs(ROTATING, [wrap(h, 16) for h in taps], lines)
    saturated = SATURATED if any(beat[3] for beat in model.outputs) else 0
    assert model.read(ADDR_STATUS)[0] == ARMED | ACTIVE | saturated


def test_single_bin_impulse():
    taps = [1000 * (k + 1) for k in range(16)]
    model = Azdec()
    configure(model, taps, strip_len=128)
    line = [(0, 0)] * 128
    line[77] = (12000, -5000)
    model.line(line, user=True)
    for _ in range(23):
        model.line([(0, 0)] * 128)

    outputs = model.take_outputs()
    assert len(outputs) == 6 * 64
    for m in range(6):
        beats = outputs[64 * m: 64 * m + 64]
        bins = [b for data, *_ in beats for b in unpack_beat(data)]
        assert all(b == (0, 0) for k, b in enumerate(bins) if k != 77)
        i, q = bins[77]
        if m < 4:
            gain = taps[4 * m + 3] / 32768
            assert abs(i - 12000 * gain) <= 2 and abs(q + 5000 * gain) <= 2, (m, i, q)
        else:
            assert (i, q) == (0, 0)


# =============================================================================
# Lines and bursts
# =============================================================================

def run(stream, taps=None, strip_len=64):
    model = Azdec()
    configure(model, taps or list(range(100, 1700, 100)), strip_len=strip_len, **ROTATING)
    for data, last, user in stream:
        model.beat(data, last, user)
    return model


def well_formed(lines, first_user=True):
    stream = []
    for n, line in enumerate(lines):
        beats = beats_of(line)
        stream += [(d, j == len(beats) - 1, first_user and n == 0 and j == 0)
                   for j, d in enumerate(beats)]
    return stream


def test_output_line_format():
    rnd = random.Random(3)
    model = run(well_formed([random_line(rnd, 96) for _ in range(9)]), strip_len=96)
    assert len(model.outputs) == 2 * 48
    assert [j for j, beat in enumerate(model.outputs) if beat[1]] == [47, 95]
    assert [j for j, beat in enumerate(model.outputs) if beat[2]] == [0]


def test_zero_fill_on_tlast():
    rnd = random.Random(11)
    lines = [random_line(rnd, 64) for _ in range(8)]
    for cut in (1, 10, 31):
        padded = [list(line) for line in lines]
        padded[2][2 * cut:] = [(0, 0)] * (64 - 2 * cut)
        stream = well_formed(lines)
        start = 2 * 32
        short = stream[:start + cut - 1] + [(stream[start + cut - 1][0], True, False)] + stream[start + 32:]
        clean = run(well_formed(padded))
        model = run(short)
        assert model.outputs == clean.outputs
        assert model.read(ADDR_STATUS)[0] & SHORT_LINE
        assert not clean.read(ADDR_STATUS)[0] & SHORT_LINE


def test_tuser_mid_line():
    rnd = random.Random(12)
    lines = [random_line(rnd, 64) for _ in range(8)]
    padded = [list(line) for line in lines[:4]]
    padded[3][40:] = [(0, 0)] * 24

    stream = well_formed(lines[:4])[:3 * 32 + 20] + well_formed(lines[4:])
    model = run(stream)
    clean = run(well_formed(padded) + well_formed(lines[4:]))
    assert model.outputs == clean.outputs and len(model.outputs) == 2 * 32
    assert model.outputs[32][2] and model.read(ADDR_STATUS)[0] & (SHORT_LINE | LONG_LINE) == SHORT_LINE


def test_excess_beats():
    rnd = random.Random(13)
    lines = [random_line(rnd, 64) for _ in range(8)]
    stream = well_formed(lines)
    junk = [(rnd.getrandbits(64), False, False) for _ in range(5)]
    # line 1 misses its TLAST, the junk runs up to a TLAST beat
    long = stream[:63] + [(stream[63][0], False, False)] + junk + [(1234, True, False)] + stream[64:]
    model = run(long)
    assert model.outputs == run(stream).outputs
    status = model.read(ADDR_STATUS)[0]
    assert status & LONG_LINE and not status & SHORT_LINE

    # an excess beat with TUSER starts the next burst
    two_bursts = stream[:127] + [(stream[127][0], False, False)] + junk + well_formed(lines)
    model = run(two_bursts)
    assert len(model.outputs) == 32 + 64 and model.outputs[32][2]
    assert model.outputs[:32] == run(stream).outputs[:32]
    assert model.read(ADDR_STATUS)[0] & (SHORT_LINE | LONG_LINE) == LONG_LINE


def test_incomplete_group_gives_no_output():
    rnd = random.Random(14)
    first = [random_line(rnd, 64) for _ in range(7)]
    second = [random_line(rnd, 64) for _ in range(4)]
    model = run(well_formed(first) + well_formed(second))
    assert len(model.outputs) == 2 * 32
    assert model.outputs[32:] == run(well_formed(second)).outputs


def test_dropped_beats():
    rnd = random.Random(15)
    lines = [random_line(rnd, 64) for _ in range(4)]
    model = Azdec()
    model.beat(1, False, False)
    assert model.read(ADDR_STATUS)[0] == DROPPED
    model.write(ADDR_STATUS, DROPPED)

    # burst before any commit
    for data, last, user in well_formed(lines):
        model.beat(data, last, user)
    assert model.read(ADDR_STATUS)[0] == DROPPED and not model.outputs
    model.write(ADDR_STATUS, DROPPED)

    # the rest of a dropped burst stays dropped after a commit
    configure(model, list(range(16)), **ROTATING)
    for data, last, user in well_formed(lines, first_user=False):
        model.beat(data, last, user)
    assert model.read(ADDR_STATUS)[0] == DROPPED | ARMED and not model.outputs
    for data, last, user in well_formed(lines):
        model.beat(data, last, user)
    assert len(model.outputs) == 32


def test_armed_set_reused_and_commit_mid_burst():
    rnd = random.Random(16)
    lines = [random_line(rnd, 64) for _ in range(4)]
    model = Azdec()
    configure(model, list(range(0, 3200, 200)), **ROTATING)
    stream = well_formed(lines)
    for data, last, user in stream[:40]:
        model.beat(data, last, user)
    model.write(ADDR_K0, 77 << 16)
    model.write(ADDR_STRIP_LEN, 128)
    model.write(ADDR_CONTROL, 1)
    for data, last, user in stream[40:]:
        model.beat(data, last, user)
    reference = run(stream, taps=list(range(0, 3200, 200)))
    assert model.outputs == reference.outputs
    assert model.armed.strip_len == 128 and model.active.strip_len == 64


# =============================================================================
# Registers
# =============================================================================

def test_register_values():
    model = Azdec()
    assert model.read(ADDR_ID) == (0x415A4402, 0xFFFFFFFF)
    assert model.read(ADDR_STRIP_LEN)[0] == 512
    assert model.read(ADDR_CONTROL)[0] == 0
    assert model.read(ADDR_STATUS) == (0, 0xFFFFFFFF & ~(BUSY | DRAINING))
    assert model.write(ADDR_ID, 0) == WRITE_IGNORED and model.read(ADDR_ID)[0] == ID_VALUE
    assert model.write(0x07, 5) == WRITE_IGNORED and model.read(0x07)[0] == 0
    assert model.write(0x30, 5) == WRITE_IGNORED and model.read(0xFF)[0] == 0
    model.write(ADDR_K1, -5)
    assert model.read(ADDR_K1)[0] == 0xFFFFFFFB
    model.write(ADDR_BANK, 0xFFFFFFFF)
    assert model.read(ADDR_BANK)[0] == 1
    model.write(tap_address(1, 15), 0xABCD8001)
    assert model.read(0x2F)[0] == 0x8001
    model.reset_reg()
    assert model.read(0x2F)[0] == 0x8001
    model.reset_core()
    assert model.read(0x2F)[0] == 0 and model.read(ADDR_BANK)[0] == 0 and model.read(ADDR_K1)[0] == 0


def test_strip_len_refusal():
    model = Azdec()
    for value in (63, 62, 65, 514, 0, 2, 0x400 | 64, 0x80000000 | 128):
        assert model.write(ADDR_STRIP_LEN, value) == WRITE_REFUSED
        assert model.read(ADDR_STRIP_LEN)[0] == 512
    assert model.read(ADDR_STATUS)[0] == STRIP_LEN_ERR
    for value in (64, 66, 256, 510, 512):
        assert model.write(ADDR_STRIP_LEN, value) == WRITE_DONE
        assert model.read(ADDR_STRIP_LEN)[0] == value


def test_status_write_one_to_clear():
    model = Azdec()
    model.write(ADDR_STRIP_LEN, 3)
    model.beat(0, False, False)
    assert model.read(ADDR_STATUS)[0] == STRIP_LEN_ERR | DROPPED
    model.write(ADDR_STATUS, 0)
    assert model.read(ADDR_STATUS)[0] == STRIP_LEN_ERR | DROPPED
    model.write(ADDR_STATUS, 0xFFFFFFFF & ~DROPPED)
    assert model.read(ADDR_STATUS)[0] == DROPPED
    model.write(ADDR_CONTROL, 1)
    model.write(ADDR_STATUS, 0xFFFFFFFF)
    assert model.read(ADDR_STATUS)[0] == ARMED


def test_bank_lock():
    model = Azdec()
    configure(model, [1] * 16, bank=0, **ROTATING)
    assert model.write(tap_address(0, 3), 9) == WRITE_REFUSED
    assert model.read(tap_address(0, 3))[0] == 1
    assert model.read(ADDR_STATUS)[0] == ARMED | BANK_LOCKED
    model.write(ADDR_STATUS, BANK_LOCKED)

    # burst on bank 0, bank 1 loaded and armed
    model.line([(0, 0)] * 64, user=True)
    assert model.read(ADDR_STATUS)[0] == ARMED | ACTIVE
    configure(model, [2] * 16, bank=1, **ROTATING)
    assert model.write(tap_address(0, 0), 5) == WRITE_REFUSED
    assert model.write(tap_address(1, 0), 5) == WRITE_REFUSED
    assert model.read(ADDR_STATUS)[0] == ARMED | ACTIVE | BANK_LOCKED

    # activation of bank 1 releases bank 0 once DRAINING clears
    model.line([(0, 0)] * 64, user=True)
    assert model.read(ADDR_STATUS)[0] & ACTIVE_BANK
    assert model.draining_bank == 0
    assert model.write(tap_address(0, 0), 5) == WRITE_DRAINING
    model.clear_draining()
    assert model.write(tap_address(0, 1), 6) == WRITE_DONE
    assert model.read(tap_address(0, 0))[0] == 5 and model.read(tap_address(0, 1))[0] == 6
    assert model.write(tap_address(1, 0), 5) == WRITE_REFUSED


# =============================================================================
# Output saturation
# =============================================================================

EDGE_TAPS = [0x7FFF, 0x0100] + [0] * 14

# Inputs of bin 2j on lines 3 and 2 for output beat j, with every phase
# zero, then oI before and after rounding and whether it saturates. The
# ties round to even, so 32767.5 saturates and -32768.5 does not.
EDGE_CASES = [
    ((32767, -1102), (254, 235), Fraction(65535, 2) - Fraction(1, 1 << 24), 32767, False),
    ((32767, -1254), (254, 224), Fraction(65535, 2), 32767, True),
    ((-32768, -1812), (-253, 295), Fraction(-65537, 2), -32768, False),
    ((-32768, -1660), (-253, 306), Fraction(-65537, 2) - Fraction(1, 1 << 24), -32768, True),
]


def test_saturation_edges_after_rounding():
    model = Azdec()
    configure(model, EDGE_TAPS)
    lines = [[(0, 0)] * 64 for _ in range(4)]
    for j, (near, far, _, _, _) in enumerate(EDGE_CASES):
        lines[3][2 * j] = near
        lines[2][2 * j] = far
    for n, line in enumerate(lines):
        model.line(line, user=n == 0)

    c, s = phasor(0)
    outputs = model.take_outputs()
    assert len(outputs) == 32
    for j, (_, _, exact, value, saturated) in enumerate(EDGE_CASES):
        si, sq = model.burst.sum_i[0][2 * j], model.burst.sum_q[0][2 * j]
        assert Fraction(si * c - sq * s, 1 << 24) == exact, j
        data, _, _, flag = outputs[j]
        (i, q), other = unpack_beat(data)
        assert i == value and abs(q) < 2000 and other == (0, 0), (j, i, q)
        assert flag == saturated, j
    assert not any(flag for *_, flag in outputs[4:])
    assert model.read(ADDR_SAT_COUNT)[0] == 2
    assert model.read(ADDR_STATUS)[0] & SATURATED


def test_saturation_rounding_helpers():
    step = 1 << 16
    assert reramp_rounded(8388479, 0, step, step) == (32767, 32767)
    assert reramp_rounded(8388480, 0, step, step) == (32768, 32768)
    assert reramp_rounded(-4194368, 4194368, step, step) == (-32768, 0)
    assert reramp_rounded(-4194369, 4194368, step, step) == (-32769, 0)
    assert [saturates(x) for x in (32767, 32768, -32768, -32769, 0)] == [False, True, False, True, False]


def test_saturation_clips_both_ways():
    rnd = random.Random(21)
    taps = [rnd.choice([0x7FFF, -0x8000, 0x6000]) for _ in range(4)] + [0] * 12
    lines = [random_line(rnd, 64, 32767) for _ in range(12)]
    model = Azdec()
    configure(model, taps, **ROTATING)
    for n, line in enumerate(lines):
        model.line(line, user=n == 0)
    assert model.outputs == direct_outputs(ROTATING, [wrap(h, 16) for h in taps], lines)

    flagged = [beat for beat in model.outputs if beat[3]]
    samples = [x for data, *_ in flagged for b in unpack_beat(data) for x in b]
    assert 0 < len(flagged) < len(model.outputs)
    assert 32767 in samples and -32768 in samples
    for data, _, _, flag in model.outputs:
        if flag:
            assert any(x in (32767, -32768) for b in unpack_beat(data) for x in b)
    assert model.read(ADDR_SAT_COUNT)[0] == len(flagged)


def saturated_burst(model, lines=4):
    for n in range(lines):
        model.line([(32767, 32767)] * 64, user=n == 0)
    outputs = model.take_outputs()
    assert outputs and all(flag for *_, flag in outputs)
    assert all(data == 0x7FFF7FFF7FFF7FFF for data, *_ in outputs)
    return len(outputs)


def test_sat_count_holds_and_clears():
    model = Azdec()
    configure(model, EDGE_TAPS)
    assert model.read(ADDR_SAT_COUNT) == (0, 0xFFFFFFFF)
    for _ in range(SAT_COUNT_LIMIT - 40):
        model.count_output(True)
    model.count_output(False)
    assert model.read(ADDR_SAT_COUNT)[0] == 0xFFFF - 40
    assert saturated_burst(model) == 32
    assert model.read(ADDR_SAT_COUNT)[0] == 0xFFFF - 8
    saturated_burst(model)
    assert model.read(ADDR_SAT_COUNT)[0] == 0xFFFF
    saturated_burst(model)
    assert model.read(ADDR_SAT_COUNT)[0] == 0xFFFF

    # a write of any data clears the count alone, a W1C of bit 13 the flag alone
    assert model.write(ADDR_SAT_COUNT, 0x1234) == WRITE_DONE
    assert model.read(ADDR_SAT_COUNT)[0] == 0
    assert model.read(ADDR_STATUS)[0] & SATURATED
    saturated_burst(model)
    assert model.write(ADDR_STATUS, SATURATED) == WRITE_DONE
    assert model.read(ADDR_STATUS)[0] == ARMED | ACTIVE
    assert model.read(ADDR_SAT_COUNT)[0] == 32
    model.write(ADDR_STATUS, STICKY_BITS & ~SATURATED)
    saturated_burst(model)
    model.write(ADDR_STATUS, STICKY_BITS & ~SATURATED)
    assert model.read(ADDR_STATUS)[0] & SATURATED
    assert model.read(ADDR_SAT_COUNT)[0] == 64


def test_sat_count_resets():
    model = Azdec()
    configure(model, EDGE_TAPS)
    saturated_burst(model)
    model.reset_reg()
    assert model.read(ADDR_SAT_COUNT)[0] == 32 and model.read(ADDR_STATUS)[0] & SATURATED
    model.reset_core()
    assert model.read(ADDR_SAT_COUNT)[0] == 0 and model.read(ADDR_STATUS)[0] == 0
    assert model.read(ADDR_ID)[0] == 0x415A4402


# =============================================================================
# Runner
# =============================================================================

if __name__ == "__main__":
    failed = 0
    for name, test in sorted(globals().items()):
        if name.startswith("test_") and callable(test):
            try:
                test()
                print(f"PASS  {name}")
            except AssertionError:
                failed += 1
                print(f"FAIL  {name}")
                traceback.print_exc()
    sys.exit(1 if failed else 0)
