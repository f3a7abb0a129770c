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
