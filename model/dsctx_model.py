"""DSCTX reference model"""

import copy

TAPS = 2
LEAD_PERIODS = TAPS - 1
DATA_PERIODS = 64
PERIODS = DATA_PERIODS + LEAD_PERIODS
FRAME_CYCLES = 4 * (63 + TAPS)
SUBCARRIERS = 12
PROFILES = 4
BRANCHES = 16
ENTRIES = 64
MAX_BITS = 6
SAMPLES = DATA_PERIODS * BRANCHES
OUT_CYCLES = SAMPLES // 4

ADDRESS_ID = 0x000
ADDRESS_CTRL = 0x004
ADDRESS_COMMIT = 0x008
ADDRESS_STATUS = 0x00C
ADDRESS_CORE_STATUS = 0x010
ADDRESS_PROFILE = 0x100
ADDRESS_GAIN = 0x200
ADDRESS_TAP = 0x300
ADDRESS_TABLE = 0x400

CTRL_SYMBOL_PARITY_INVERT = 1 << 0
TABLE_WRITE_INVERT = 1 << 31

STATUS_COMMIT_PENDING = 1 << 0
STATUS_CORE_RESET = 1 << 1
STATUS_CORE_BUSY = 1 << 2

CORE_FRAMING_ERROR = 1 << 0
CORE_UNDERRUN = 1 << 1
CORE_TABLE_PARITY_ERROR = 1 << 2
CORE_SYMBOL_PARITY_ERROR = 1 << 3

# twiddle constants w(k) = C + jS, scaled by 1024
TWIDDLES = {
    1: (946, 392),
    2: (724, 724),
    3: (392, 946),
    6: (-724, 724),
    9: (-946, -392),
}

# stage widths in bits, signed
WIDTH_POINT = 10
WIDTH_GAINED = 16
WIDTH_BUTTERFLY1 = 18
WIDTH_TWIDDLE = 18
WIDTH_BUTTERFLY2 = 20
WIDTH_IFFT = 16
WIDTH_ACC = 30


def id_value(taps=TAPS):
    return (0x4458 << 16) | (taps << 8) | 0x01


def signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def fits(value, width):
    return -(1 << (width - 1)) <= value < (1 << (width - 1))


def check_width(value, width, stage):
    if not fits(value, width):
        raise OverflowError("%s value %d exceeds %d bits" % (stage, value, width))
    return value


def sat8(value):
    return max(-128, min(127, value))


def subcarrier_bin(k):
    return (k + 10) % 16


GUARD_BINS = (6, 7, 8, 9)


class Config:
    """Shadow or committed register contents."""

    def __init__(self, ctrl, bits, offsets, gains, taps):
        self.ctrl = ctrl
        self.bits = [list(row) for row in bits]
        self.offsets = [list(row) for row in offsets]
        self.gains = list(gains)
        self.taps = [list(row) for row in taps]
        self.validate()

    @classmethod
    def zero(cls, taps=TAPS):
        return cls(
            0,
            [[0] * SUBCARRIERS for _ in range(PROFILES)],
            [[0] * SUBCARRIERS for _ in range(PROFILES)],
            [0] * SUBCARRIERS,
            [[0] * BRANCHES for _ in range(taps)],
        )

    def copy(self):
        return copy.deepcopy(self)

    @property
    def tap_count(self):
        return len(self.taps)

    @property
    def lead_periods(self):
        return len(self.taps) - 1

    @property
    def periods(self):
        return DATA_PERIODS + self.lead_periods

    def profile(self, p):
        return (list(self.bits[p]), list(self.offsets[p]))

    def profiles(self):
        return [self.profile(p) for p in range(PROFILES)]

    def bit_sum(self, p):
        return sum(self.bits[p])

    def validate(self):
        if self.ctrl not in (0, 1):
            raise ValueError("ctrl must be 0 or 1")
        if len(self.bits) != PROFILES or len(self.offsets) != PROFILES:
            raise ValueError("need %d profiles" % PROFILES)
        for p in range(PROFILES):
            if len(self.bits[p]) != SUBCARRIERS or len(self.offsets[p]) != SUBCARRIERS:
                raise ValueError("profile %d needs %d subcarriers" % (p, SUBCARRIERS))
            for k in range(SUBCARRIERS):
                if not 0 <= self.bits[p][k] <= MAX_BITS:
                    raise ValueError("bit load out of range at profile %d, subcarrier %d" % (p, k))
                if not 0 <= self.offsets[p][k] < ENTRIES:
                    raise ValueError("offset out of range at profile %d, subcarrier %d" % (p, k))
        if len(self.gains) != SUBCARRIERS:
            raise ValueError("need %d gains" % SUBCARRIERS)
        for g in self.gains:
            if not 0 <= g < 4096:
                raise ValueError("gain %d out of range" % g)
        if not 2 <= len(self.taps) <= 4:
            raise ValueError("tap count must be 2 to 4")
        for row in self.taps:
            if len(row) != BRANCHES:
                raise ValueError("need %d branches per tap" % BRANCHES)
            for h in row:
                if not -2048 <= h < 2048:
                    raise ValueError("tap %d out of range" % h)

    def __eq__(self, other):
        return isinstance(other, Config) and vars(self) == vars(other)

    def __repr__(self):
        return "Config(ctrl=%r, bits=%r, offsets=%r, gains=%r, taps=%r)" % (
            self.ctrl, self.bits, self.offsets, self.gains, self.taps)


# register map

def profile_address(p, k):
    return ADDRESS_PROFILE + 4 * (12 * p + k)


def gain_address(k):
    return ADDRESS_GAIN + 4 * k


def tap_address(t, n):
    return ADDRESS_TAP + 4 * (16 * t + n)


def profile_data(bits, offset):
    return (bits & 0x7) | ((offset & 0x3F) << 8)


def register_writes(cfg):
    writes = [(ADDRESS_CTRL, cfg.ctrl & CTRL_SYMBOL_PARITY_INVERT)]
    for p in range(PROFILES):
        for k in range(SUBCARRIERS):
            writes.append((profile_address(p, k), profile_data(cfg.bits[p][k], cfg.offsets[p][k])))
    for k in range(SUBCARRIERS):
        writes.append((gain_address(k), cfg.gains[k] & 0xFFF))
    for t in range(cfg.tap_count):
        for n in range(BRANCHES):
            writes.append((tap_address(t, n), cfg.taps[t][n] & 0xFFF))
    return writes


def commit_write():
    return (ADDRESS_COMMIT, 1)


# constellation tables

def parity(value):
    return bin(value).count("1") & 1


def table_address(lane, entry):
    return ADDRESS_TABLE + 256 * lane + 4 * entry


def table_word(i, q, invert_parity=False):
    if not (fits(i, WIDTH_POINT) and fits(q, WIDTH_POINT)):
        raise ValueError("point (%d, %d) exceeds 10 bits" % (i, q))
    word = (i & 0x3FF) | ((q & 0x3FF) << 10)
    word |= (parity(word) ^ int(bool(invert_parity))) << 20
    return word


def table_write_data(i, q, invert=False):
    data = (i & 0x3FF) | ((q & 0x3FF) << 10)
    if invert:
        data |= TABLE_WRITE_INVERT
    return data


def table_read_data(word):
    return word & 0x1FFFFF


def table_point(stored):
    """Return ((i, q), parity_ok) for a table entry given as a pair or a 21-bit word."""
    if isinstance(stored, tuple):
        i, q = stored
        if not (fits(i, WIDTH_POINT) and fits(q, WIDTH_POINT)):
            raise ValueError("point (%d, %d) exceeds 10 bits" % (i, q))
        return (i, q), True
    if parity(stored & 0x1FFFFF):
        return (0, 0), False
    return (signed(stored, 10), signed(stored >> 10, 10)), True


def zero_tables():
    return [[(0, 0)] * ENTRIES for _ in range(SUBCARRIERS)]


# reachability

def reaches(bits, offset, entry):
    return (entry - offset) % ENTRIES < (1 << bits)


def _expand_profiles(profiles):
    for item in profiles:
        if isinstance(item, Config):
            for profile in item.profiles():
                yield profile
        else:
            yield item


def reachable(profiles, lane, entry):
    """profiles holds Config objects (all four profiles count) or (bits, offsets) pairs."""
    for bits, offsets in _expand_profiles(profiles):
        if reaches(bits[lane], offsets[lane], entry):
            return True
    return False


def reachable_entries(profiles, lane):
    profiles = list(_expand_profiles(profiles))
    return [e for e in range(ENTRIES) if reachable(profiles, lane, e)]


def free_entries(profiles, lane):
    profiles = list(_expand_profiles(profiles))
    return [e for e in range(ENTRIES) if not reachable(profiles, lane, e)]


# written flags of the shadow profiles

def profile_register(address):
    """(p, k) of a PROFILE address, or None for any other address."""
    if address % 4 or not ADDRESS_PROFILE <= address < ADDRESS_PROFILE + 4 * PROFILES * SUBCARRIERS:
        return None
    return divmod((address - ADDRESS_PROFILE) // 4, SUBCARRIERS)


class WrittenFlags:
    """One flag per shadow profile, cleared by hresetn and set by a PROFILE write that gets OKAY."""

    def __init__(self):
        self.clear()

    def clear(self):
        self.flags = [[False] * SUBCARRIERS for _ in range(PROFILES)]

    def profile_write(self, p, k, okay=True):
        if okay:
            self.flags[p][k] = True

    def written(self, p, k):
        return self.flags[p][k]

    def subcarrier_written(self, k):
        return all(self.flags[p][k] for p in range(PROFILES))

    def all_written(self):
        return all(self.subcarrier_written(k) for k in range(SUBCARRIERS))

    def unwritten(self):
        return [(p, k) for p in range(PROFILES) for k in range(SUBCARRIERS) if not self.flags[p][k]]


def profile_write_error(data, pending=False, size_ok=True):
    """Whether a PROFILE write gets ERROR: bit load 7, a wrong size, or a commit pending."""
    return (data & 7) == 7 or not size_ok or pending


def table_write_refused(flags, lane):
    """A table write that the port refuses at once, before any core access."""
    return not flags.subcarrier_written(lane)


def table_write_error(flags, profiles, lane, entry):
    return table_write_refused(flags, lane) or reachable(profiles, lane, entry)


def commit_write_error(flags):
    """A COMMIT write gets ERROR, whatever its data, until every profile is written."""
    return not flags.all_written()


# payload packing

def word_count(cfg, profile, lead_profile):
    total = cfg.lead_periods * cfg.bit_sum(lead_profile) + DATA_PERIODS * cfg.bit_sum(profile)
    return max(1, (total + 31) // 32)


def period_bits(cfg, profile, lead_profile, period):
    p = lead_profile if period < cfg.lead_periods else profile
    return cfg.bits[p]


def period_offsets(cfg, profile, lead_profile, period):
    p = lead_profile if period < cfg.lead_periods else profile
    return cfg.offsets[p]


def pack_frame(cfg, profile, lead_profile, symbols):
    if len(symbols) != cfg.periods:
        raise ValueError("need %d periods of symbols" % cfg.periods)
    stream = 0
    position = 0
    for period in range(cfg.periods):
        bits = period_bits(cfg, profile, lead_profile, period)
        for k in range(SUBCARRIERS):
            b = bits[k]
            stream |= (symbols[period][k] & ((1 << b) - 1)) << position
            position += b
    count = word_count(cfg, profile, lead_profile)
    return [(stream >> (32 * w)) & 0xFFFFFFFF for w in range(count)]


def unpack_frame(cfg, profile, lead_profile, words):
    count = word_count(cfg, profile, lead_profile)
    if len(words) != count:
        raise ValueError("expected %d words, got %d" % (count, len(words)))
    stream = 0
    for w, word in enumerate(words):
        stream |= (word & 0xFFFFFFFF) << (32 * w)
    symbols = []
    position = 0
    for period in range(cfg.periods):
        bits = period_bits(cfg, profile, lead_profile, period)
        row = []
        for k in range(SUBCARRIERS):
            b = bits[k]
            row.append((stream >> position) & ((1 << b) - 1))
            position += b
        symbols.append(row)
    return symbols


# datapath arithmetic

def times_j(value, power):
    re, im = value
    power %= 4
    if power == 0:
        return (re, im)
    if power == 1:
        return (-im, re)
    if power == 2:
        return (-re, -im)
    return (im, -re)


def apply_gain(point, gain):
    return (check_width((point[0] * gain) >> 7, WIDTH_GAINED, "gain"),
            check_width((point[1] * gain) >> 7, WIDTH_GAINED, "gain"))


def twiddle(value, k, twiddles=None):
    if k == 0:
        return value
    if k == 4:
        return times_j(value, 1)
    table = TWIDDLES if twiddles is None else twiddles
    c, s = table[k]
    re, im = value
    return ((re * c - im * s + 512) >> 10, (re * s + im * c + 512) >> 10)


def first_butterfly(points):
    stage = [[None] * 4 for _ in range(4)]
    for q in range(4):
        for a in range(4):
            re = im = 0
            for r in range(4):
                term = times_j(points[q + 4 * r], r * a)
                re += term[0]
                im += term[1]
            stage[q][a] = (check_width(re, WIDTH_BUTTERFLY1, "butterfly 1"),
                           check_width(im, WIDTH_BUTTERFLY1, "butterfly 1"))
    return stage


def apply_twiddles(stage, twiddles=None):
    result = [[None] * 4 for _ in range(4)]
    for q in range(4):
        for a in range(4):
            re, im = twiddle(stage[q][a], q * a, twiddles)
            result[q][a] = (check_width(re, WIDTH_TWIDDLE, "twiddle"),
                            check_width(im, WIDTH_TWIDDLE, "twiddle"))
    return result


def second_butterfly(stage):
    result = [None] * 16
    for a in range(4):
        for b in range(4):
            re = im = 0
            for q in range(4):
                term = times_j(stage[q][a], q * b)
                re += term[0]
                im += term[1]
            result[a + 4 * b] = (check_width(re, WIDTH_BUTTERFLY2, "butterfly 2"),
                                 check_width(im, WIDTH_BUTTERFLY2, "butterfly 2"))
    return result


def round_ifft(value):
    return (check_width((value[0] + 8) >> 4, WIDTH_IFFT, "ifft output"),
            check_width((value[1] + 8) >> 4, WIDTH_IFFT, "ifft output"))


def ifft16(points, twiddles=None):
    """Bit-exact 16-point inverse transform of gained bins in natural order."""
    if len(points) != 16:
        raise ValueError("need 16 bins")
    stage = first_butterfly(points)
    stage = apply_twiddles(stage, twiddles)
    return [round_ifft(v) for v in second_butterfly(stage)]


def gained_bins(points, gains):
    """Place 12 subcarrier points on the 16-bin grid after the gain."""
    bins = [(0, 0)] * 16
    for k in range(SUBCARRIERS):
        bins[subcarrier_bin(k)] = apply_gain(points[k], gains[k])
    return bins


def filter_accumulate(taps, history):
    """history[t] is the IFFT output of the period t periods before the current one."""
    result = []
    for n in range(BRANCHES):
        re = im = 0
        for t in range(len(taps)):
            re += taps[t][n] * history[t][n][0]
            im += taps[t][n] * history[t][n][1]
        result.append((check_width(re, WIDTH_ACC, "filter"), check_width(im, WIDTH_ACC, "filter")))
    return result


def round_output(acc):
    return sat8((acc + (1 << 17)) >> 18)


def filter_period(taps, history):
    return [(round_output(re), round_output(im)) for re, im in filter_accumulate(taps, history)]


# frame processing

def frame_trace(cfg, tables, profile, lead_profile, words, twiddles=None, stale=None):
    """Run one frame and return every stage along with the flags it raises.

    stale maps a period that underruns to the 12 symbols that an earlier
    frame left in the buffer, as it stored them with good parity.
    """
    symbols = unpack_frame(cfg, profile, lead_profile, words)
    stale = stale or {}

    # replace symbols when the demux stores them with inverted parity
    symbol_parity_error = bool(cfg.ctrl & CTRL_SYMBOL_PARITY_INVERT)
    if symbol_parity_error:
        read_symbols = [[0] * SUBCARRIERS for _ in range(cfg.periods)]
    else:
        read_symbols = [list(row) for row in symbols]
    for period, stored in stale.items():
        if not 0 <= period < cfg.periods or len(stored) != SUBCARRIERS:
            raise ValueError("stale period %r needs %d symbols" % (period, SUBCARRIERS))
        read_symbols[period] = list(stored)

    # map every period, lead-in included, with the symbol cut to the period's bit load
    table_parity_error = False
    entries = []
    points = []
    for period in range(cfg.periods):
        offsets = period_offsets(cfg, profile, lead_profile, period)
        bits = period_bits(cfg, profile, lead_profile, period)
        row_entries = []
        row_points = []
        for k in range(SUBCARRIERS):
            entry = (offsets[k] + field_value(read_symbols[period][k], bits[k])) % ENTRIES
            point, ok = table_point(tables[k][entry])
            table_parity_error = table_parity_error or not ok
            row_entries.append(entry)
            row_points.append(point)
        entries.append(row_entries)
        points.append(row_points)

    # gain and transform
    bins = [gained_bins(row, cfg.gains) for row in points]
    times = [ifft16(row, twiddles) for row in bins]

    # filter the data periods
    accumulators = []
    outputs = []
    for period in range(cfg.lead_periods, cfg.periods):
        history = [times[period - t] for t in range(cfg.tap_count)]
        acc = filter_accumulate(cfg.taps, history)
        accumulators.append(acc)
        outputs.append([(round_output(re), round_output(im)) for re, im in acc])

    samples = [sample for row in outputs for sample in row]
    return {
        "symbols": symbols,
        "entries": entries,
        "points": points,
        "bins": bins,
        "times": times,
        "accumulators": accumulators,
        "samples": samples,
        "symbol_parity_error": symbol_parity_error,
        "table_parity_error": table_parity_error,
    }


def field_value(symbol, bits):
    """The low bits of a stored symbol, which is all that a period of that bit load maps."""
    if not 0 <= symbol < 1 << MAX_BITS:
        raise ValueError("stored symbol %r exceeds %d bits" % (symbol, MAX_BITS))
    return symbol & ((1 << bits) - 1)


def frame_samples(cfg, tables, profile, lead_profile, words, twiddles=None, stale=None):
    return frame_trace(cfg, tables, profile, lead_profile, words, twiddles, stale)["samples"]


def out_data_words(samples):
    if len(samples) % 4:
        raise ValueError("samples come in groups of four")
    words = []
    for c in range(len(samples) // 4):
        word = 0
        for j in range(4):
            i, q = samples[4 * c + j]
            word |= ((i & 0xFF) | ((q & 0xFF) << 8)) << (16 * j)
        words.append(word)
    return words


def core_status_flags(trace):
    flags = 0
    if trace["table_parity_error"]:
        flags |= CORE_TABLE_PARITY_ERROR
    if trace["symbol_parity_error"]:
        flags |= CORE_SYMBOL_PARITY_ERROR
    return flags
