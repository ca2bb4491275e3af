"""Fixed-point arithmetic of the top: mac(), scale tables, reciprocal seed and the Kalman steps."""

from fractions import Fraction
from math import isqrt

LEVELS = 24
Q = 12
ONE = 1 << Q

# The reciprocal iteration forms u = 2^30 - t. The written sequence passes
# c = 2^18 with sh = 12, which gives 2^18 - t, so the constant is kept here.
NEWTON_TWO = 1 << 30


def sat32(value):
    return max(-(1 << 31), min((1 << 31) - 1, value))


def wrap32(value):
    value &= 0xFFFFFFFF
    return value - (1 << 32) if value & 0x80000000 else value


def mac(a, b, c, sh, neg=0):
    for operand in (a, b, c):
        assert -(1 << 31) <= operand < (1 << 31), operand
    assert c == 0 or sh <= 16
    product = -(a * b) if neg else a * b
    rounding = (1 << (sh - 1)) if sh >= 1 else 0
    return sat32((product + c * (1 << sh) + rounding) >> sh)


def add(a, c):
    return mac(a, ONE, c, Q, 0)


# SCALE TABLES
def round_half_up(value):
    return (value.numerator * 2 + value.denominator) // (value.denominator * 2)


def _split12(k):
    # 24 * 1.25^(k - 1/2) * 2^12 = 2A / sqrt(5) with A = 24 * 2^12 * 1.25^k.
    # It is irrational, so floor(x + 1/2) comes from floor(2x) = isqrt(4x^2).
    base = Fraction(24 * ONE) * Fraction(5, 4) ** k
    square = 16 * base * base / 5
    twice = isqrt(square.numerator * square.denominator) // square.denominator
    return (twice + 1) // 2


SCALE16 = [round_half_up(Fraction(5, 4) ** k * (1 << 16)) for k in range(LEVELS)]
INV16 = [round_half_up(Fraction(4, 5) ** k * (1 << 16)) for k in range(LEVELS)]
SIZE12 = [round_half_up(24 * Fraction(5, 4) ** k * ONE) for k in range(LEVELS)]
SPLIT12 = [0] + [_split12(k) for k in range(1, LEVELS)]
Y0 = [round_half_up(Fraction(1 << 33, 17 + 2 * j)) for j in range(8)]


# KALMAN STEPS
def leading_one(value):
    return value.bit_length() - 1


def predict_axis(axis, q_pos, q_vel):
    p, v, p00, p01, p11 = axis
    p = mac(v, 4096, p, 12)
    t = mac(p01, 8192, p00, 12)
    t = mac(p11, 4096, t, 12)
    p00 = mac(q_pos, 4096, t, 12)
    p01 = mac(p11, 4096, p01, 12)
    p11 = mac(q_vel, 4096, p11, 12)
    return [p, v, p00, p01, p11]


def reciprocal(s):
    e = leading_one(s)
    m = s << (29 - e) if e <= 29 else s >> 1
    y = Y0[(m >> 26) & 7]
    for _ in range(2):
        t = mac(m, y, 0, 29)
        u = mac(t, -4096, NEWTON_TWO, 12)
        y = mac(y, u, 0, 29)
    return y, e


def update_axis(axis, z, r_noise):
    p, v, p00, p01, p11 = axis
    s = mac(p00, 4096, r_noise, 12)
    if s < 1:
        s = 1
    y, e = reciprocal(s)
    k0 = mac(p00, y, 0, 17 + e)
    k1 = mac(p01, y, 0, 17 + e)
    residual = mac(p, -4096, z, 12)
    p = mac(k0, residual, p, 12)
    v = mac(k1, residual, v, 12)
    p11 = mac(k1, p01, p11, 12, 1)
    p01 = mac(k0, p01, p01, 12, 1)
    p00 = mac(k0, p00, p00, 12, 1)
    return [p, v, p00, p01, p11]
