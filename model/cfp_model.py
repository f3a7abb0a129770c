from fractions import Fraction
from math import isqrt


# ROUNDING

def rne(x: int, k: int) -> int:
    if k == 0:
        return x
    assert k > 0
    return (x + (1 << (k - 1)) - 1 + ((x >> k) & 1)) >> k


def rne_div(num: int, den: int) -> int:
    assert num >= 0 and den > 0
    quotient, remainder = divmod(num, den)
    if 2 * remainder > den or (2 * remainder == den and quotient & 1):
        quotient += 1
    return quotient


def rne_fraction(value: Fraction) -> int:
    floor = value.numerator // value.denominator
    excess = value - floor
    if excess > Fraction(1, 2) or (excess == Fraction(1, 2) and floor & 1):
        floor += 1
    return floor


def rne_sqrt(value: Fraction) -> int:
    # floor(sqrt(v)) equals isqrt(floor(v)), and the half-way point is compared exactly
    assert value >= 0
    root = isqrt(value.numerator // value.denominator)
    midpoint = (Fraction(2 * root + 1, 2)) ** 2
    if value > midpoint or (value == midpoint and root & 1):
        root += 1
    return root


# TABLES

SQRT_BASE = [None] * 16 + [rne_sqrt(Fraction(k << 31)) for k in range(16, 65)]
SQRT_SLOPE = [None] * 16 + [SQRT_BASE[k + 1] - SQRT_BASE[k] for k in range(16, 64)]

RECIP_BASE = [rne_fraction(Fraction(1 << 35, (1 << 17) + (k << 11))) for k in range(65)]
RECIP_SLOPE = [RECIP_BASE[k] - RECIP_BASE[k + 1] for k in range(64)]

CURVE = [rne_sqrt(Fraction(1023 * 1023 * k, 16)) for k in range(17)]
CURVE_SLOPE = [CURVE[k + 1] - CURVE[k] for k in range(16)]

assert RECIP_BASE[0] == 1 << 18 and RECIP_BASE[64] == 1 << 17
assert SQRT_BASE[64] < 1 << 19 and CURVE[16] == 1023
assert all(slope > 0 for slope in SQRT_SLOPE[16:] + RECIP_SLOPE + CURVE_SLOPE)


# FIXED-POINT HELPERS

MASK32 = (1 << 32) - 1


def signed(value: int, bits: int) -> int:
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat_s32(x: int) -> int:
    return max(-(1 << 31), min((1 << 31) - 1, x))


def sat_u32(x: int) -> int:
    return max(0, min(MASK32, x))


def sample_split(sample: int) -> tuple:
    assert 0 <= sample <= MASK32
    return signed(sample, 16), signed(sample >> 16, 16)


def sample_join(i: int, q: int) -> int:
    assert -(1 << 15) <= i < 1 << 15 and -(1 << 15) <= q < 1 << 15
    return (q & 0xFFFF) << 16 | (i & 0xFFFF)


# CORRELATION LANE

def lane_update(word, sample: int, first: bool) -> tuple:
    i, q = sample_split(sample)
    power = i * i + q * q
    assert power <= 1 << 31
    if first:
        return (sample, 0, 0, rne(power, 3))

    prev, r1re, r1im, r0 = word
    i_prev, q_prev = sample_split(prev)
    product_re = i * i_prev + q * q_prev
    product_im = q * i_prev - i * q_prev
    assert -(1 << 32) <= product_re < 1 << 32 and -(1 << 32) <= product_im < 1 << 32
    r1re = sat_s32(r1re + rne(product_re, 3))
    r1im = sat_s32(r1im + rne(product_im, 3))
    r0 = sat_u32(r0 + rne(power, 3))
    return (sample, r1re, r1im, r0)


def word_pack(word) -> int:
    prev, r1re, r1im, r0 = word
    assert 0 <= prev <= MASK32 and 0 <= r0 <= MASK32
    assert -(1 << 31) <= r1re < 1 << 31 and -(1 << 31) <= r1im < 1 << 31
    return r0 << 96 | (r1im & MASK32) << 64 | (r1re & MASK32) << 32 | prev


def word_unpack(value: int) -> tuple:
    assert 0 <= value < 1 << 128
    return (value & MASK32, signed(value >> 32, 32), signed(value >> 64, 32), value >> 96 & MASK32)


def correlate(frames) -> list:
    words = [None] * 256
    for n, frame in enumerate(frames):
        assert len(frame) == 256
        words = [lane_update(words[a], frame[a], n == 0) for a in range(256)]
    return words


# WINDOW

def window(words) -> list:
    sums = []
    for p in range(256):
        taps = [words[p + d] for d in range(-2, 3) if 0 <= p + d < 256]
        sr = sum(word[1] for word in taps)
        si = sum(word[2] for word in taps)
        s0 = sum(word[3] for word in taps)
        assert -(1 << 34) <= sr < 1 << 34 and -(1 << 34) <= si < 1 << 34 and 0 <= s0 < 1 << 35
        sums.append((sr, si, s0))
    return sums


# NORMALIZER

def square_root(m2: int) -> int:
    if m2 == 0:
        return 0
    shift = 0
    while m2 << shift < 1 << 35:
        shift += 2
    mn = m2 << shift
    assert 1 << 35 <= mn < 1 << 37
    index = mn >> 31
    fraction = rne(mn & ((1 << 31) - 1), 19)
    assert 16 <= index <= 63 and 0 <= fraction <= 4096
    sq = SQRT_BASE[index] + rne(SQRT_SLOPE[index] * fraction, 12)
    assert sq < 1 << 19
    return rne(sq, shift // 2)


def reciprocal(cm: int) -> int:
    assert 1 << 17 <= cm < 1 << 18
    index = (cm >> 11) & 63
    fraction = cm & 2047
    rc = RECIP_BASE[index] - rne(RECIP_SLOPE[index] * fraction, 11)
    assert 1 << 17 <= rc <= 1 << 18
    return rc


def normalize(sr: int, si: int, s0: int) -> tuple:
    a, b, c = abs(sr), abs(si), s0
    assert a < 1 << 35 and b < 1 << 35 and 0 <= c < 1 << 35
    if c == 0:
        return 0, 0, True

    z = c.bit_length() - 1
    s = z - 17
    cm = rne(c, s) if s >= 0 else c << -s

    # Rounding the mantissa up can carry into bit 18, so renormalize before am and bm use s
    if cm == 1 << 18:
        cm = 1 << 17
        s += 1
    assert 1 << 17 <= cm < 1 << 18

    am = min(rne(a, s) if s >= 0 else a << -s, (1 << 18) - 1)
    bm = min(rne(b, s) if s >= 0 else b << -s, (1 << 18) - 1)
    m2 = am * am + bm * bm
    assert m2 < 1 << 37

    mag = square_root(m2)
    q = rne(mag * reciprocal(cm), 17)
    d = max(0, min((1 << 18) - 1, (1 << 18) - q))
    return d, z, False


# CONTRAST

def contrast(d: int, z: int, zero: bool, noise_floor: int, knee_step: int) -> int:
    assert 0 <= d < 1 << 18 and 0 <= z <= 34
    assert 0 <= noise_floor < 1 << 6 and 0 <= knee_step < 1 << 12
    e0 = 0 if zero else z
    margin = max(0, min(15, e0 - noise_floor))
    knee = (15 - margin) * knee_step
    assert knee < 1 << 16
    x = d - knee if d > knee else 0
    segment = x >> 14
    fraction = x & 16383
    c = CURVE[segment] + rne((CURVE[segment + 1] - CURVE[segment]) * fraction, 14)
    assert 0 <= c <= 1023
    return c


# SIGMA FILTER

def sigma_filter(c_list, sigma_thr: int) -> list:
    assert len(c_list) == 256 and 0 <= sigma_thr < 1 << 10
    filtered = []
    for p, centre in enumerate(c_list):
        total, count = centre, 1
        for d in (-2, -1, 1, 2):
            if 0 <= p + d < 256 and abs(c_list[p + d] - centre) <= sigma_thr:
                total += c_list[p + d]
                count += 1
        filtered.append(rne_div(total, count))
    return filtered


# PERSISTENCE AND BLEND

def persist_blend(f: int, h: int, b: int, alpha: int, blend_thr: int, blend_weight: int) -> tuple:
    assert 0 <= f < 1 << 10 and 0 <= h < 1 << 10 and 0 <= b < 1 << 8
    assert 0 <= alpha < 1 << 8 and 0 <= blend_thr < 1 << 10 and 0 <= blend_weight < 1 << 8
    pn = f if f >= h else rne(alpha * f + (256 - alpha) * h, 8)
    bmode = b << 2
    if pn < blend_thr:
        display = bmode
    else:
        display = rne(blend_weight * pn + (256 - blend_weight) * bmode, 8)
    assert 0 <= pn < 1 << 10 and 0 <= display < 1 << 10
    return pn, display


# CONFIGURATION

DEFAULTS = {
    "ens_len": 8,
    "noise_floor": 16,
    "knee_step": 1024,
    "sigma_thr": 64,
    "persist_alpha": 64,
    "blend_thr": 96,
    "blend_weight": 192,
}

RING_FIELDS = (  # name, lsb, width
    ("ens_len", 0, 5),
    ("noise_floor", 5, 6),
    ("knee_step", 11, 12),
    ("sigma_thr", 23, 10),
    ("persist_alpha", 33, 8),
    ("blend_thr", 41, 10),
    ("blend_weight", 51, 8),
)

RING_BITS = 69


def clamp_ens(value: int) -> int:
    return max(8, min(16, value))


def ring_segment(cfg) -> int:
    segment = 0
    for name, lsb, width in RING_FIELDS:
        value = cfg.get(name, DEFAULTS[name])
        assert 0 <= value < 1 << width, name
        segment |= value << lsb
    return segment


# GROUP

def process_group(iq, hist, cfg, lanes: int) -> list:
    assert 8 <= len(iq) <= 16
    assert len(hist) == lanes * 256
    settings = {**DEFAULTS, **cfg}
    results = []
    for lane in range(lanes):
        sums = window(correlate([frame[lane] for frame in iq]))
        c_list = [contrast(*normalize(*pixel), settings["noise_floor"], settings["knee_step"]) for pixel in sums]
        f_list = sigma_filter(c_list, settings["sigma_thr"])
        for p, f in enumerate(f_list):
            h, b = hist[lane * 256 + p]
            results.append(persist_blend(f, h, b, settings["persist_alpha"],
                                         settings["blend_thr"], settings["blend_weight"]))
    return results


def out_word(pn: int, display: int) -> int:
    assert 0 <= pn < 1 << 10 and 0 <= display < 1 << 10
    return pn << 10 | display


def hb_word(h: int, b: int) -> int:
    assert 0 <= h < 1 << 10 and 0 <= b < 1 << 8
    return b << 10 | h
