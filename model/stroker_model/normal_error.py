"""Unit normal error over every direction"""

import argparse
import math

import numpy as np

from . import arith

Q14 = 16384.0


def seed_table():
    table = np.zeros((2, 128), dtype=np.int64)
    for (parity, mantissa), seed in arith.RSQRT_TABLE.items():
        table[parity, mantissa] = seed
    return table


def rnd_sm(value, bits):
    magnitude = (np.abs(value) + (1 << (bits - 1))) >> bits
    return np.where(value < 0, -magnitude, magnitude)


def bit_length(value):
    length = np.floor(np.log2(value.astype(np.float64))).astype(np.int64) + 1
    length = np.where((value >> (length - 1)) == 0, length - 1, length)
    return np.where((value >> length) != 0, length + 1, length)


def normals(table, vx, vy):
    """arith.normal for shifted directions v, whose larger component has 15 significant bits"""
    x = vx * vx + vy * vy
    e = bit_length(x)
    m = x >> (e - 7)
    r0 = table[e & 1, m] >> np.where(e == 31, 1, 0)
    a = (r0 * r0) >> 12
    y = (x * a) >> 34
    r1 = (r0 * (3 * (1 << 16) - y)) >> 17
    return -rnd_sm(vy * r1, 17), rnd_sm(vx * r1, 17)


def errors(nx, ny, dx, dy):
    """Largest component error and Euclidean error in LSB against the exact normal of (dx, dy)"""
    length = np.hypot(dx, dy)
    ex = -dy / length * Q14
    ey = dx / length * Q14
    return np.maximum(np.abs(nx - ex), np.abs(ny - ey)), np.hypot(nx - ex, ny - ey)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--bits', type=int, default=21, help='longest direction component, sign included')
    args = parser.parse_args()

    # Check the array form against the model
    table = seed_table()
    rng = np.random.default_rng(1)
    for _ in range(2000):
        vx = int(rng.integers(16384, 32768))
        vy = int(rng.integers(-vx, vx + 1))
        nx, ny = normals(table, np.array([vx]), np.array([vy]))
        assert arith.normal(vx, vy) == (int(nx[0]), int(ny[0]))
    print('normal: array form equals the model on 2000 directions')

    # Take every v in the first octant, which the mirror symmetry of the normal covers for the rest. A longer d
    # loses up to bits - 16 low bits of each component when it is shifted to v, so its exact normal lies between
    # those of v and of v plus the largest lost fraction in either component.
    lost = 1.0 - 2.0 ** -(args.bits - 16)
    worst = {}
    for vx in range(16384, 32768):
        vy = np.arange(0, vx + 1, dtype=np.int64)
        vxa = np.full_like(vy, vx)
        nx, ny = normals(table, vxa, vy)
        cases = [('v', 0.0, 0.0)] + [('d', fx, fy) for fx, fy in ((0.0, lost), (lost, 0.0), (lost, lost), (0.0, 0.0))]
        for against, fx, fy in cases:
            for kind, error in zip(('component', 'euclidean'), errors(nx, ny, vxa + fx, vy + fy)):
                i = int(np.argmax(error))
                key = (against, kind)
                if key not in worst or error[i] > worst[key][0]:
                    worst[key] = (float(error[i]), vx, int(vy[i]))
        if vx % 4096 == 0:
            print(f'normal: v.x up to {vx}')
    for (against, kind), (error, vx, vy) in sorted(worst.items()):
        print(f'normal: against {against}, {kind} error at most {error:.3f} LSB, at v = ({vx}, {vy})')

    # Give the example direction of a long chord
    dx, dy = -86783, 537505
    nx, ny = arith.normal(dx, dy)
    length = math.hypot(dx, dy)
    component = max(abs(nx + dy / length * Q14), abs(ny - dx / length * Q14))
    euclidean = math.hypot(nx + dy / length * Q14, ny - dx / length * Q14)
    print(f'normal: d = ({dx}, {dy}) gives ({nx}, {ny}), {component:.3f} LSB in a component, {euclidean:.3f} LSB')


if __name__ == '__main__':
    main()
