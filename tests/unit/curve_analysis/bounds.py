#!/usr/bin/env python3
"""Error bounds of the root unit's square root and quotients, and its seed tables."""

import math
import sys
from fractions import Fraction
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / 'model'))

from stroker_model import arith  # noqa: E402

# The correction by remainder adds 0 to 3, so an estimate must never exceed the
# exact result and never fall more than 3 below it
CORRECTION = 3


# Seed tables

def root_seed(parity, m):
    """2^12/sqrt(X) at the middle of X's interval, X in [1/2, 2)."""
    scale = Fraction(1) if parity else Fraction(1, 2)
    middle = (1 + Fraction(2 * m + 1, 128)) * scale
    return round(2 ** 12 / math.sqrt(middle))


def recip_seed(j):
    """2^11/D at the middle of D's interval, D in [1, 2)."""
    return round(Fraction(2 ** 19, 257 + 2 * j))


ROOT_SEED = {(p, m): root_seed(p, m) for p in (0, 1) for m in range(64)}
RECIP_SEED = [recip_seed(j) for j in range(128)]


# Square root estimate, as the root unit computes it

def root_estimate(x):
    length = x.bit_length()
    shift = (33 - length) // 2
    xn = x << (2 * shift)
    parity = xn >> 32
    xt = xn >> 15
    m = (xt >> (10 + parity)) & 63
    y0 = ROOT_SEED[(parity, m)]
    w = (y0 * y0) >> 7
    z = ((xt * w) >> 17) + 1
    p = (xt * y0) >> 12
    h = (3 * (1 << 17) - z) >> 1
    return ((p * h - (1 << 17)) >> 18) >> shift, (w, z, p, h)


def estimate_at(xt, shift):
    xn = xt << 15
    parity = xn >> 32
    m = (xt >> (10 + parity)) & 63
    y0 = ROOT_SEED[(parity, m)]
    w = (y0 * y0) >> 7
    z = ((xt * w) >> 17) + 1
    p = (xt * y0) >> 12
    h = (3 * (1 << 17) - z) >> 1
    return ((p * h - (1 << 17)) >> 18) >> shift, (w, z, p, h)


def check_root():
    """Every x in [1, 2^33): r_est <= isqrt(x) <= r_est + CORRECTION."""
    low = 0
    high = 0
    widest = [0, 0, 0, 0]
    for shift in range(17):
        if 2 * shift >= 15:
            # Small x: the truncated operand still holds all of x
            first = 1 << max(0, 31 - 2 * shift)
            last = min((1 << 33) - 1, (1 << (33 - 2 * shift)) - 1)
            for x in range(first, last + 1):
                if (33 - x.bit_length()) // 2 != shift:
                    continue
                r, ops = root_estimate(x)
                low = min(low, math.isqrt(x) - r)
                high = max(high, math.isqrt(x) - r)
                widest = [max(a, b) for a, b in zip(widest, ops)]
        else:
            # Large x: every x that truncates to the same operand gets one estimate
            for xt in range(1 << 16, 1 << 18):
                first = (xt << 15) >> (2 * shift)
                last = min((((xt + 1) << 15) - 1) >> (2 * shift), (1 << 33) - 1)
                if first > last:
                    continue
                r, ops = estimate_at(xt, shift)
                low = min(low, math.isqrt(first) - r)
                high = max(high, math.isqrt(last) - r)
                widest = [max(a, b) for a, b in zip(widest, ops)]
    bits = [v.bit_length() for v in widest]
    print(f'square root: isqrt(x) - estimate in [{low}, {high}], operand bits w z p h = {bits}')
    return low >= 0 and high <= CORRECTION and max(bits) <= 18


# Quotient estimate, as the root unit computes it

def quotient_estimate(n, d):
    shift = 17 - d.bit_length()
    dn = d << shift
    nn = (n << shift) & ((1 << 17) - 1)
    r0 = RECIP_SEED[(dn >> 9) & 127]
    t = dn * r0
    e = (~t & ((1 << 28) - 1)) >> 10
    a = (nn * r0) >> 10
    return (a * e) >> 18


def check_quotient():
    """Every d in [2, 2^17) and n in [1, d): q_est <= q <= q_est + CORRECTION.

    The estimate is linear in n before its truncations, so the bound for each d
    follows from its coefficient and the largest n.
    """
    worst = Fraction(0)
    widest = 0
    for d in range(2, 1 << 17):
        shift = 17 - d.bit_length()
        dn = d << shift
        r0 = RECIP_SEED[(dn >> 9) & 127]
        t = dn * r0
        e = (~t & ((1 << 28) - 1)) >> 10
        slope = Fraction(1 << 16, dn) - Fraction(r0 * e, 1 << 28)
        if slope < 0:
            print(f'quotient: estimate above the quotient at d = {d}')
            return False
        largest = dn - (1 << shift)
        bound = largest * slope + Fraction(1023 * e, 1 << 28) + 1
        worst = max(worst, bound)
        widest = max(widest, t.bit_length() - 27, ((largest * r0) >> 10).bit_length() - 17,
                     e.bit_length() - 17)
    print(f'quotient: q - estimate below {float(worst):.3f}, operands within 18 bits: {widest <= 1}')
    return worst < CORRECTION + 1 and widest <= 1


def check_samples():
    """A few thousand spot checks of both estimates and their corrections."""
    import random
    rng = random.Random(1)
    for _ in range(4000):
        x = rng.randrange(1, 1 << 33)
        r, _ops = root_estimate(x)
        c = sum(x - r * r >= 2 * k * r + k * k for k in range(1, CORRECTION + 1))
        if r + c != math.isqrt(x):
            print(f'square root: wrong at {x}')
            return False
        d = rng.randrange(2, 1 << 17)
        n = rng.randrange(1, d)
        q = quotient_estimate(n, d)
        rem = (n << 16) - q * d
        c = sum(rem >= k * d for k in range(1, CORRECTION + 1))
        if q + c != (n << 16) // d:
            print(f'quotient: wrong at {n}/{d}')
            return False
    print('spot checks: 4000 square roots and 4000 quotients exact')
    return True


def check_normal_widths():
    """Operand widths of the end-normal unit over every seed interval."""
    widest = {'r0': 0, 'a': 0, 'y': 0, 'h': 0, 'r1': 0}
    for e in (29, 30, 31):
        for m in range(64, 128):
            for x in ((m << (e - 7)), ((m + 1) << (e - 7)) - 1):
                r0 = arith.RSQRT_TABLE[(e & 1, m)] >> (1 if e == 31 else 0)
                a = (r0 * r0) >> 12
                y = (x * a) >> 34
                h = 3 * (1 << 16) - y
                r1 = (r0 * h) >> 17
                for name, value in (('r0', r0), ('a', a), ('y', y), ('h', h), ('r1', r1)):
                    widest[name] = max(widest[name], value.bit_length())
    print('normal operand bits:', widest)
    return widest['r0'] <= 17 and widest['a'] <= 22 and widest['h'] <= 18 and widest['r1'] <= 17


def print_tables():
    print('// root seed: {parity, m}')
    for p in (0, 1):
        for m in range(64):
            print(f"      7'd{64 * p + m}: seed = 13'd{ROOT_SEED[(p, m)]};")
    print('// reciprocal seed')
    for j in range(128):
        print(f"      7'd{j}: seed = 11'd{RECIP_SEED[j]};")
    print('// normal seed: {parity, m[5:0]}')
    for p in (0, 1):
        for m in range(64, 128):
            print(f"      7'd{64 * p + m - 64}: seed = 17'd{arith.RSQRT_TABLE[(p, m)]};")


def main():
    if '--tables' in sys.argv:
        print_tables()
        return 0
    checks = [check_quotient(), check_root(), check_samples(), check_normal_widths()]
    ok = all(checks)
    print('bounds:', 'PASS' if ok else 'FAIL')
    return 0 if ok else 1


if __name__ == '__main__':
    sys.exit(main())
