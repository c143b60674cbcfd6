#!/usr/bin/env python3
"""DSCTX model tests"""

import cmath
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dsctx_model as model

# twiddle constants, typed in apart from the model
SPEC_TWIDDLES = {1: (946, 392), 2: (724, 724), 3: (392, 946), 6: (-724, 724), 9: (-946, -392)}

RNG_SEED = 20


def expect(condition, message):
    if not condition:
        raise AssertionError(message)


def expect_equal(actual, wanted, label):
    if actual != wanted:
        raise AssertionError("%s: got %r, expected %r" % (label, actual, wanted))


def random_point(rng, limit=512):
    return (rng.randrange(-limit, limit), rng.randrange(-limit, limit))


def random_bits(rng, total):
    """Spread a bit-load sum over 12 subcarriers, at most 6 each."""
    bits = [0] * model.SUBCARRIERS
    for _ in range(total):
        k = rng.choice([k for k in range(model.SUBCARRIERS) if bits[k] < model.MAX_BITS])
        bits[k] += 1
    return bits


def random_config(rng, sums=None):
    cfg = model.Config.zero()
    for p in range(model.PROFILES):
        total = sums[p] if sums else rng.randrange(73)
        cfg.bits[p] = random_bits(rng, total)
        cfg.offsets[p] = [rng.randrange(64) for _ in range(model.SUBCARRIERS)]
    cfg.gains = [rng.randrange(4096) for _ in range(model.SUBCARRIERS)]
    cfg.taps = [[rng.randrange(-2048, 2048) for _ in range(model.BRANCHES)] for _ in range(model.TAPS)]
    return cfg


def random_symbols(rng, periods=model.PERIODS):
    return [[rng.randrange(64) for _ in range(model.SUBCARRIERS)] for _ in range(periods)]


def float_idft(bins):
    result = []
    for n in range(16):
        total = 0j
        for m in range(16):
            total += complex(*bins[m]) * cmath.exp(2j * math.pi * m * n / 16)
        result.append(total)
    return result


def twiddle_error():
    """Largest distance between a scaled twiddle constant and exp(j 2 pi k / 16)."""
    worst = 0.0
    for k, (c, s) in SPEC_TWIDDLES.items():
        exact = cmath.exp(2j * math.pi * k / 16)
        worst = max(worst, abs(complex(c, s) / 1024 - exact))
    return worst


def ifft_tolerance(bins):
    """Bound on the error of each component of x against V/16.

    Each of the four terms summed into one V carries at most half an LSB of
    twiddle rounding plus |Y| times the constant error, and the output
    rounding adds half an LSB.
    """
    peak = 0.0
    for q in range(4):
        for a in range(4):
            y = sum(complex(*bins[q + 4 * r]) * (1j ** (r * a)) for r in range(4))
            peak = max(peak, abs(y))
    return 0.5 + 4 * (0.5 + peak * twiddle_error()) / 16


# tests

def test_ifft_against_float():
    rng = random.Random(RNG_SEED)
    worst_ratio = 0.0
    for case in range(300):
        limit = [16380, 2000, 64][case % 3]
        bins = [random_point(rng, limit) for _ in range(16)]
        if case % 2:
            for m in model.GUARD_BINS:
                bins[m] = (0, 0)
        fixed = model.ifft16(bins)
        exact = float_idft(bins)
        tolerance = ifft_tolerance(bins)
        for n in range(16):
            error = max(abs(fixed[n][0] - exact[n].real / 16), abs(fixed[n][1] - exact[n].imag / 16))
            worst_ratio = max(worst_ratio, error / tolerance)
            expect(error <= tolerance, "case %d sample %d error %.3f over %.3f" % (case, n, error, tolerance))
    print("    worst error is %.2f of the tolerance" % worst_ratio)


def test_ifft_dc_and_zero():
    expect_equal(model.ifft16([(0, 0)] * 16), [(0, 0)] * 16, "all zero")
    bins = [(0, 0)] * 16
    bins[0] = (1600, -800)
    expect_equal(model.ifft16(bins), [(100, -50)] * 16, "dc bin")
    bins[0] = (8, -8)
    expect_equal(model.ifft16(bins), [(1, 0)] * 16, "dc half LSB")
    bins[0] = (-9, 7)
    expect_equal(model.ifft16(bins), [(-1, 0)] * 16, "dc below half LSB")


def test_twiddle_rounding():
    expect_equal(model.twiddle((256, 0), 1), (237, 98), "w(1) at an exact half")
    expect_equal(model.twiddle((-256, 0), 1), (-236, -98), "w(1) negative half")
    expect_equal(model.twiddle((0, 1000), 9), (383, -924), "w(9)")
    expect_equal(model.twiddle((5, -7), 4), (7, 5), "w(4) is j")
    expect_equal(model.twiddle((5, -7), 0), (5, -7), "w(0) is 1")


def reference_ifft(bins):
    """Second bit-exact formulation, one output sample at a time."""
    result = []
    for n in range(16):
        a, b = n % 4, n // 4
        total_re = total_im = 0
        for q in range(4):
            y_re = y_im = 0
            for r in range(4):
                re, im = model.times_j(bins[q + 4 * r], r * a)
                y_re += re
                y_im += im
            turn = q * a
            if turn == 0:
                z = (y_re, y_im)
            elif turn == 4:
                z = (-y_im, y_re)
            else:
                c, s = SPEC_TWIDDLES[turn]
                z = ((y_re * c - y_im * s + 512) >> 10, (y_re * s + y_im * c + 512) >> 10)
            re, im = model.times_j(z, q * b)
            total_re += re
            total_im += im
        result.append(((total_re + 8) >> 4, (total_im + 8) >> 4))
    return result


def test_ifft_bit_exact():
    rng = random.Random(RNG_SEED + 8)
    for case in range(400):
        limit = [16380, 1000, 40][case % 3]
        bins = [random_point(rng, limit) for _ in range(16)]
        expect_equal(model.ifft16(bins), reference_ifft(bins), "case %d" % case)


def test_tone_in_one_bin():
    # tone through the whole datapath for every subcarrier, against the closed form
    for k in range(model.SUBCARRIERS):
        m = (k + 10) % 16
        point = (301, -157)
        gain = 2900
        gained = ((point[0] * gain) >> 7, (point[1] * gain) >> 7)
        bins = [(0, 0)] * 16
        bins[m] = gained
        q, r = m % 4, m // 4
        wanted = []
        for n in range(16):
            a, b = n % 4, n // 4
            y = model.times_j(gained, r * a)
            turn = q * a
            if turn == 4:
                z = model.times_j(y, 1)
            elif turn == 0:
                z = y
            else:
                c, s = SPEC_TWIDDLES[turn]
                z = ((y[0] * c - y[1] * s + 512) >> 10, (y[0] * s + y[1] * c + 512) >> 10)
            v = model.times_j(z, q * b)
            wanted.append(((v[0] + 8) >> 4, (v[1] + 8) >> 4))
        expect_equal(model.ifft16(bins), wanted, "subcarrier %d bin %d" % (k, m))

        # send the same tone through a frame with only tap 0 set
        cfg = model.Config.zero()
        cfg.offsets[0][k] = 17
        cfg.gains[k] = gain
        cfg.taps[0] = [2047] * 16
        tables = model.zero_tables()
        tables[k][17] = point
        words = model.pack_frame(cfg, 0, 0, random_symbols(random.Random(k)))
        trace = model.frame_trace(cfg, tables, 0, 0, words)
        for n in range(16):
            acc = trace["accumulators"][5][n]
            expect_equal(acc, (2047 * wanted[n][0], 2047 * wanted[n][1]), "frame acc k %d n %d" % (k, n))
            exact = complex(*gained) * cmath.exp(2j * math.pi * m * n / 16) / 16
            expect(abs(complex(*wanted[n]) - exact) < 1.0, "tone k %d n %d off the float value" % (k, n))


def test_guard_bins_stay_zero():
    cfg = model.Config.zero()
    cfg.gains = [4095] * 12
    points = [(511, -512)] * 12
    bins = model.gained_bins(points, cfg.gains)
    for m in model.GUARD_BINS:
        expect_equal(bins[m], (0, 0), "guard bin %d" % m)
    expect_equal(sorted(model.subcarrier_bin(k) for k in range(12)), [0, 1, 2, 3, 4, 5, 10, 11, 12, 13, 14, 15], "bins")
    expect_equal(model.subcarrier_bin(0), 10, "subcarrier 0 at bin -6")
    expect_equal(model.subcarrier_bin(6), 0, "subcarrier 6 at bin 0")


def test_gain_bounds():
    expect_equal(model.apply_gain((-512, 511), 4095), (-16380, 16348), "full-scale gain")
    expect_equal(model.apply_gain((100, -100), 2048), (1600, -1600), "gain of 16")
    expect_equal(model.apply_gain((-1, 1), 1), (-1, 0), "floor of small gain")


def test_output_rounding_and_saturation():
    half = 1 << 17
    cases = [
        (0, 0), (half - 1, 0), (half, 1), (-half, 0), (-half - 1, -1),
        (127 * (1 << 18) + half - 1, 127), (127 * (1 << 18) + half, 127), (1 << 29, 127),
        (-128 * (1 << 18) - half, -128), (-128 * (1 << 18) - half - 1, -128), (-(1 << 29), -128),
    ]
    for acc, wanted in cases:
        expect_equal(model.round_output(acc), wanted, "round_output(%d)" % acc)

    # drive every subcarrier at full scale so the filter saturates both ways
    for sign, wanted in ((1, 127), (-1, -128)):
        cfg = model.Config.zero()
        cfg.gains = [4095] * 12
        cfg.taps = [[sign * 2047] * 16 for _ in range(model.TAPS)]
        tables = [[(511, 511)] * 64 for _ in range(12)]
        words = model.pack_frame(cfg, 0, 0, random_symbols(random.Random(1)))
        trace = model.frame_trace(cfg, tables, 0, 0, words)
        first = trace["samples"][0]
        expect_equal(first, (wanted, wanted), "saturated sample 0 with tap sign %d" % sign)
        expect(abs(trace["accumulators"][0][0][0] + half) >> 18 > 128, "accumulator not past the clamp")


def test_filter_tap_order():
    # every period maps a different point, so each tap picks out one period
    rng = random.Random(RNG_SEED + 1)
    cfg = model.Config.zero()
    cfg.bits[1][6] = 6
    cfg.gains[6] = 2048
    tables = model.zero_tables()
    tables[6] = [(e * 8 - 256, 255 - e * 8) for e in range(64)]
    symbols = random_symbols(rng)
    for t in range(model.TAPS):
        cfg.taps = [[0] * 16 for _ in range(model.TAPS)]
        cfg.taps[t] = [1 << 10] * 16
        words = model.pack_frame(cfg, 1, 1, symbols)
        trace = model.frame_trace(cfg, tables, 1, 1, words)
        for d in range(model.DATA_PERIODS):
            period = d + model.LEAD_PERIODS - t
            i, q = tables[6][symbols[period][6]]
            x = ((i * 16 + 8) >> 4, (q * 16 + 8) >> 4)
            expect_equal(trace["accumulators"][d][3], (x[0] << 10, x[1] << 10), "tap %d data period %d" % (t, d))


def test_frame_against_float():
    rng = random.Random(RNG_SEED + 2)
    for case in range(6):
        cfg = random_config(rng)
        profile, lead_profile = rng.randrange(4), rng.randrange(4)
        tables = [[random_point(rng) for _ in range(64)] for _ in range(12)]
        words = [rng.getrandbits(32) for _ in range(model.word_count(cfg, profile, lead_profile))]
        trace = model.frame_trace(cfg, tables, profile, lead_profile, words)
        expect_equal(len(trace["samples"]), model.SAMPLES, "sample count")
        times = []
        bounds = []
        for period in range(model.PERIODS):
            bins = model.gained_bins(trace["points"][period], cfg.gains)
            times.append([v / 16 for v in float_idft(bins)])
            bounds.append(ifft_tolerance(bins))
        for d in range(model.DATA_PERIODS):
            for n in range(16):
                exact = sum(cfg.taps[t][n] * times[d + model.LEAD_PERIODS - t][n] for t in range(model.TAPS))
                bound = sum(abs(cfg.taps[t][n]) * bounds[d + model.LEAD_PERIODS - t] for t in range(model.TAPS))
                re, im = trace["accumulators"][d][n]
                error = max(abs(re - exact.real), abs(im - exact.imag))
                expect(error <= bound, "case %d period %d branch %d" % (case, d, n))


def test_stale_periods():
    # periods sent from old buffer contents keep only the low b bits of each stored symbol
    rng = random.Random(RNG_SEED + 9)
    cfg = model.Config.zero()
    cfg.bits[0] = [0, 1, 2, 3, 4, 5, 1, 1, 0, 2, 1, 1]
    cfg.offsets[0] = [9, 0, 60, 16, 0, 0, 33, 0, 0, 8, 62, 0]
    cfg.bits[1] = [1, 0, 3, 3, 2, 5, 0, 2, 4, 1, 1, 1]
    cfg.offsets[1] = [4, 7, 0, 16, 0, 0, 2, 0, 0, 8, 62, 0]
    tables = [[(e * 8 - 256 + k, 255 - e * 8) for e in range(64)] for k in range(12)]
    symbols = [[rng.randrange(1 << b) for b in model.period_bits(cfg, 0, 1, period)]
               for period in range(model.PERIODS)]
    words = model.pack_frame(cfg, 0, 1, symbols)
    stored = {period: [rng.randrange(64) for _ in range(12)] for period in range(0, model.PERIODS, 3)}
    stored[0] = [63] * 12
    trace = model.frame_trace(cfg, tables, 0, 1, words, stale=stored)
    for period in range(model.PERIODS):
        bits = model.period_bits(cfg, 0, 1, period)
        offsets = model.period_offsets(cfg, 0, 1, period)
        for k in range(12):
            s = stored[period][k] % (1 << bits[k]) if period in stored else symbols[period][k]
            expect_equal(trace["entries"][period][k], (offsets[k] + s) % 64, "period %d lane %d" % (period, k))
    expect_equal(trace["entries"][0][1], 7, "0-bit lead-in lane maps its offset")
    expect_equal(trace["entries"][0][2], 7, "3-bit lead-in lane keeps 3 bits")
    expect_equal(trace["entries"][3][0], 9, "0-bit data lane maps its offset")
    expect_equal(trace["entries"][3][10], (62 + stored[3][10] % 2) % 64, "1-bit lane wraps")

    # a frame that underruns nowhere is the frame without stale periods
    plain = model.frame_trace(cfg, tables, 0, 1, words)
    fresh = {period: symbols[period] for period in range(model.PERIODS)}
    expect_equal(model.frame_trace(cfg, tables, 0, 1, words, stale=fresh)["samples"], plain["samples"],
                 "stale copy of the frame itself")
    try:
        model.frame_trace(cfg, tables, 0, 1, words, stale={0: [64] * 12})
    except ValueError:
        pass
    else:
        raise AssertionError("a stored symbol of 7 bits taken")


def test_word_counts():
    # counts worked by hand at the delivered TAPS = 2
    cases = [
        (72, 72, 147), (0, 0, 1), (1, 0, 2), (0, 1, 1), (16, 16, 33), (72, 0, 144),
        (0, 72, 3), (12, 12, 25), (24, 0, 48), (24, 24, 49),
    ]
    rng = random.Random(RNG_SEED + 3)
    for data_sum, lead_sum, wanted in cases:
        cfg = random_config(rng, [data_sum, lead_sum, 0, 0])
        expect_equal(model.word_count(cfg, 0, 1), wanted, "B %d B_lead %d" % (data_sum, lead_sum))
    expect_equal(model.FRAME_CYCLES, 260, "frame cycles")
    expect_equal(model.PERIODS, 65, "periods")

    # check the other tap counts
    for taps, wanted in ((3, 149), (4, 151)):
        cfg = model.Config.zero(taps)
        cfg.bits[0] = [6] * 12
        expect_equal(model.word_count(cfg, 0, 0), wanted, "B 72 at TAPS %d" % taps)


def test_pack_layout():
    cfg = model.Config.zero()
    cfg.bits[0][0] = 3
    cfg.bits[0][1] = 5
    symbols = [[5, 0x13] + [0] * 10 for _ in range(model.PERIODS)]
    symbols[0][0] = 7
    expect_equal(model.pack_frame(cfg, 0, 1, symbols), [0x9D9D9D9D] * 16, "3 and 5 bit fields")

    cfg = model.Config.zero()
    cfg.bits[2][11] = 4
    symbols = [[0] * 12 for _ in range(model.PERIODS)]
    symbols[0][11] = 0xA
    symbols[1][11] = 0x3
    symbols[2][11] = 0xF
    expect_equal(model.pack_frame(cfg, 3, 2, symbols), [0x0A], "lead-in fields first")

    # symbols wider than their field are masked
    cfg = model.Config.zero()
    cfg.bits[0] = [1] * 12
    symbols = [[0x3F] * 12 for _ in range(model.PERIODS)]
    words = model.pack_frame(cfg, 0, 0, symbols)
    expect_equal(words, [0xFFFFFFFF] * 24 + [0x00000FFF], "one bit fields")


def test_pack_round_trip():
    rng = random.Random(RNG_SEED + 4)
    sums = [0, 1, 12, 16, 24, 72]
    count = 0
    for data_sum in sums + [rng.randrange(73) for _ in range(10)]:
        for lead_sum in sums:
            cfg = random_config(rng, [data_sum, lead_sum, rng.randrange(73), rng.randrange(73)])
            symbols = random_symbols(rng)
            words = model.pack_frame(cfg, 0, 1, symbols)
            expect_equal(len(words), model.word_count(cfg, 0, 1), "word count")
            back = model.unpack_frame(cfg, 0, 1, words)
            for period in range(model.PERIODS):
                p = 1 if period < model.LEAD_PERIODS else 0
                for k in range(12):
                    wanted = symbols[period][k] & ((1 << cfg.bits[p][k]) - 1)
                    expect_equal(back[period][k], wanted, "sums %d/%d period %d k %d" % (data_sum, lead_sum, period, k))

            # fill the unused tail of the last word, which must be ignored
            used = model.LEAD_PERIODS * lead_sum + model.DATA_PERIODS * data_sum
            spare = 32 * len(words) - used
            if spare:
                words[-1] |= ((1 << spare) - 1) << (32 - spare)
                expect_equal(model.unpack_frame(cfg, 0, 1, words), back, "tail bits")
            count += 1
    print("    %d profile pairs round-tripped" % count)


def test_table_words():
    expect_equal(model.table_word(0, 0), 0, "zero point")
    expect_equal(model.table_word(1, 0), 0x100001, "odd point")
    expect_equal(model.table_word(-1, 0), 0x3FF, "I all ones")
    expect_equal(model.table_word(-512, 511), 0x7FE00 | 0x200, "extremes")
    expect_equal(model.table_word(1, 0, invert_parity=True), 0x000001, "inverted parity")
    expect_equal(model.table_write_data(-1, -1, True), 0x800FFFFF, "write data with invert")
    expect_equal(model.table_write_data(3, -2), 0x000FF803, "write data")
    expect_equal(model.table_address(0, 0), 0x400, "first table address")
    expect_equal(model.table_address(11, 63), 0xFFC, "last table address")

    rng = random.Random(RNG_SEED + 5)
    for _ in range(500):
        i, q = random_point(rng)
        word = model.table_word(i, q)
        expect_equal(model.parity(word), 0, "even parity")
        expect_equal(model.table_point(word), ((i, q), True), "decode")
        bad = model.table_word(i, q, invert_parity=True)
        expect_equal(model.table_point(bad), ((0, 0), False), "bad parity gives zero")
        flipped = word ^ (1 << rng.randrange(21))
        expect_equal(model.table_point(flipped), ((0, 0), False), "single bit flip")


def test_parity_in_frame():
    cfg = model.Config.zero()
    cfg.bits[0][6] = 2
    cfg.offsets[0][6] = 62
    cfg.gains[6] = 2048
    cfg.taps[0] = [1 << 10] * 16
    tables = model.zero_tables()
    for e in (62, 63, 0, 1):
        tables[6][e] = model.table_word(5 * e + 5, -3 * e)
    tables[6][63] = model.table_word(200, 200, invert_parity=True)
    symbols = [[0] * 12 for _ in range(model.PERIODS)]
    for period in range(model.PERIODS):
        symbols[period][6] = period % 4
    words = model.pack_frame(cfg, 0, 0, symbols)

    trace = model.frame_trace(cfg, tables, 0, 0, words)
    expect(trace["table_parity_error"], "table parity flag")
    expect(not trace["symbol_parity_error"], "symbol parity flag set without invert")
    for period in range(model.PERIODS):
        entry = (62 + period % 4) % 64
        expect_equal(trace["entries"][period][6], entry, "entry wraps")
        wanted = (0, 0) if entry == 63 else (5 * entry + 5, -3 * entry)
        expect_equal(trace["points"][period][6], wanted, "point period %d" % period)
    expect_equal(model.core_status_flags(trace), model.CORE_TABLE_PARITY_ERROR, "core status")

    # inverted symbol parity reads every symbol as 0, so the offset point is sent
    cfg.ctrl = 1
    trace = model.frame_trace(cfg, tables, 0, 0, words)
    expect(trace["symbol_parity_error"], "symbol parity flag")
    expect(not trace["table_parity_error"], "entry 62 has good parity")
    expect(all(row[6] == 62 for row in trace["entries"]), "every symbol replaced by 0")
    expect_equal(set(trace["samples"]), {(1, -1)}, "offset point at DC")


def test_reachable():
    expect(model.reaches(3, 60, 60) and model.reaches(3, 60, 63), "start of window")
    expect(model.reaches(3, 60, 0) and model.reaches(3, 60, 3), "wrapped part of window")
    expect(not model.reaches(3, 60, 4) and not model.reaches(3, 60, 59), "outside window")
    expect(model.reaches(0, 5, 5) and not model.reaches(0, 5, 6), "zero bits reach the offset only")
    expect(all(model.reaches(6, 37, e) for e in range(64)), "six bits reach every entry")

    a = model.Config.zero()
    a.bits[2][4] = 2
    a.offsets[2][4] = 63
    b = ([0] * 12, [10] * 12)
    expect_equal(model.reachable_entries([a], 4), [0, 1, 2, 63], "config profiles with wrap")
    expect_equal(model.reachable_entries([a, b], 4), [0, 1, 2, 10, 63], "config plus frame profile")
    expect_equal(len(model.free_entries([a, b], 4)), 59, "free entries")
    expect(not model.reachable([b], 4, 0), "pair alone")

    rng = random.Random(RNG_SEED + 6)
    for _ in range(200):
        profiles = [random_config(rng) for _ in range(rng.randrange(1, 3))]
        lane = rng.randrange(12)
        covered = set()
        for cfg in profiles:
            for p in range(4):
                o, bits = cfg.offsets[p][lane], cfg.bits[p][lane]
                covered.update((o + s) % 64 for s in range(1 << bits))
        expect_equal(set(model.reachable_entries(profiles, lane)), covered, "brute force")


def test_written_flags():
    expect_equal(model.profile_register(0x100), (0, 0), "first PROFILE")
    expect_equal(model.profile_register(0x1BC), (3, 11), "last PROFILE")
    expect(model.profile_register(0x1C0) is None and model.profile_register(0x0FC) is None, "outside PROFILE")
    expect(model.profile_register(0x102) is None, "unaligned PROFILE")

    flags = model.WrittenFlags()
    profiles = [model.Config.zero()]
    expect(model.commit_write_error(flags), "COMMIT after hresetn")
    expect(model.table_write_error(flags, profiles, 3, 40), "table write after hresetn")

    # three of four profiles, then refused writes of the fourth
    for p in range(3):
        flags.profile_write(p, 3)
    expect(model.table_write_refused(flags, 3), "three profiles of subcarrier 3")
    expect(model.profile_write_error(model.profile_data(7, 0)), "bit load 7")
    expect(model.profile_write_error(0, size_ok=False), "halfword PROFILE")
    expect(model.profile_write_error(0, pending=True), "PROFILE while a commit is pending")
    expect(not model.profile_write_error(model.profile_data(6, 63)), "legal PROFILE")
    flags.profile_write(3, 3, okay=False)
    expect(model.table_write_refused(flags, 3), "fourth profile refused")
    flags.profile_write(3, 3)
    expect(not model.table_write_error(flags, profiles, 3, 40), "free entry with four profiles")
    expect(model.table_write_error(flags, profiles, 3, 0), "reachable entry with four profiles")
    expect(model.table_write_refused(flags, 4), "other subcarrier")

    # every profile but the last, then all 48
    for p, k in flags.unwritten()[:-1]:
        flags.profile_write(p, k)
    expect_equal(flags.unwritten(), [(3, 11)], "one profile left")
    expect(model.commit_write_error(flags), "COMMIT before the last profile")
    flags.profile_write(3, 11)
    expect(not model.commit_write_error(flags), "COMMIT after all 48")
    flags.clear()
    expect(model.commit_write_error(flags) and model.table_write_refused(flags, 0), "hresetn clears every flag")

def test_register_writes():
    rng = random.Random(RNG_SEED + 7)
    cfg = random_config(rng)
    cfg.ctrl = 1
    cfg.bits[3][11] = 6
    cfg.offsets[3][11] = 63
    cfg.taps[1][15] = -1
    cfg.taps[0][0] = -2048
    cfg.gains[11] = 4095
    writes = model.register_writes(cfg)
    expect_equal(len(writes), 1 + 48 + 12 + 16 * model.TAPS, "write count")
    addresses = [address for address, _ in writes]
    expect_equal(len(set(addresses)), len(addresses), "unique addresses")
    expect(all(address % 4 == 0 and address < 0x400 for address in addresses), "aligned shadow addresses")
    table = dict(writes)
    expect_equal(table[0x004], 1, "CTRL")
    expect_equal(table[0x1BC], 0x3F06, "PROFILE 3 subcarrier 11")
    expect_equal(table[0x22C], 0xFFF, "GAIN 11")
    expect_equal(table[0x37C], 0xFFF, "TAP 1 branch 15")
    expect_equal(table[0x300], 0x800, "TAP 0 branch 0")
    expect_equal(model.commit_write(), (0x008, 1), "COMMIT")
    expect_equal(model.id_value(), 0x44580201, "ID")


def test_out_data_words():
    samples = [(0, 0)] * 1024
    samples[0] = (-1, 1)
    samples[3] = (0x12, -0x80)
    samples[1023] = (127, -128)
    words = model.out_data_words(samples)
    expect_equal(len(words), 256, "word count")
    expect_equal(words[0], 0x8012_0000_0000_01FF, "first cycle")
    expect_equal(words[255], 0x807F_0000_0000_0000, "last cycle")


def test_width_checks():
    # the stated widths must hold at full scale, and an overflow must be reported
    bins = [(-16380, -16380)] * 16
    for m in model.GUARD_BINS:
        bins[m] = (0, 0)
    model.ifft16(bins)
    try:
        model.ifft16([(1 << 17, 0)] * 16)
    except OverflowError:
        return
    raise AssertionError("oversized bins passed the width checks")


TESTS = [
    test_ifft_dc_and_zero,
    test_twiddle_rounding,
    test_ifft_bit_exact,
    test_ifft_against_float,
    test_tone_in_one_bin,
    test_guard_bins_stay_zero,
    test_gain_bounds,
    test_output_rounding_and_saturation,
    test_filter_tap_order,
    test_frame_against_float,
    test_stale_periods,
    test_word_counts,
    test_pack_layout,
    test_pack_round_trip,
    test_table_words,
    test_parity_in_frame,
    test_reachable,
    test_written_flags,
    test_register_writes,
    test_out_data_words,
    test_width_checks,
]


def main():
    # corrupt one twiddle constant to show that the tests catch it
    if "--self-check-bad" in sys.argv[1:]:
        model.TWIDDLES[3] = (946, 392)
        print("running against a model with twiddle 3 swapped")

    passed = failed = 0
    for test in TESTS:
        name = test.__name__[len("test_"):]
        print("run  %s" % name, flush=True)
        try:
            test()
        except Exception as error:
            failed += 1
            print("FAIL %s: %s: %s" % (name, type(error).__name__, error))
        else:
            passed += 1
            print("pass %s" % name)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
