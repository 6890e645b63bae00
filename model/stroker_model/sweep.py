"""Straight-segment sweep of the B stepping"""

import argparse
import math
import os
import time
from dataclasses import dataclass
from multiprocessing import Pool

from . import arith
from .shapes import px

# Control points in steps of a lattice vector, so that every shape is exactly collinear
SHAPES = {
    'quadratic': ('quad', (0, 1, 2)),
    'cubic': ('cubic', (0, 1, 2, 3)),
    'uneven 1/4 1/2': ('cubic', (0, 2, 4, 8)),
    'uneven 1/8 3/4': ('cubic', (0, 1, 6, 8)),
    'retracted 0 1/2': ('cubic', (0, 0, 4, 8)),
}
START = (16000, 16000)
TOLERANCE = 1 / 16


@dataclass
class Result:
    shape: str
    step: tuple
    half_width: int
    angle: float
    length: float
    tests: int
    limit: int
    error: int
    where: tuple


def grid(full=False):
    """Cases (shape, lattice step, half-width in 1/256 px, angle, length) without repeats.

    The loop's arithmetic is unchanged by a shift of whole input units, so one start point
    serves every case.
    """
    count = 49 if full else 9
    lengths = [400 ** (k / (count - 1)) for k in range(count)]
    step = 0.25 if full else 1.0
    angles = [k * step for k in range(round(90 / step) + 1)]
    widths = [1 + 0.5 * k for k in range(11)] if full else [1, 3.5, 6]
    seen = set()
    for shape, (op, steps) in SHAPES.items():
        parts = steps[-1]
        for length in lengths:
            for angle in angles:
                unit = 16 * length / parts
                a = math.radians(angle)
                vector = (round(unit * math.cos(a)), round(unit * math.sin(a)))
                if vector == (0, 0):
                    continue
                for width in widths:
                    key = (shape, vector, px(width))
                    if key not in seen:
                        seen.add(key)
                        yield key + (angle, length)


def points(shape, vector):
    op, steps = SHAPES[shape]
    return op, [(START[0] + k * vector[0], START[1] + k * vector[1]) for k in steps]


def computed_normal(c, n0, n3):
    """The midpoint normal without the B stepping's rule, for comparison."""
    d = arith.midpoint_direction(c)
    return n0 if d is None else arith.normal(*d)


def walk(c, n0, n3, h, tol, midpoint):
    """B stepping subdivision that keeps the largest test error of the accepted sub-curves.

    Returns the tests, the failures at the depth limit, the largest error (four times the
    loop's estimate, in 1/256 px) and where it was: parameter range, sine and both normals.
    """
    tests = 0
    limit = 0
    worst = (-1, None)
    stack = []
    item = (c, n0, n3, 0, 0.0, 1.0)
    while item is not None:
        cur, a, b, depth, lo, hi = item
        tests += 1
        nm = midpoint(cur, a, b)
        passed, quads, left, right, nm = arith.fit_test(cur, a, b, h, tol, nm)
        parallel = abs(arith.sine(a, b)) < arith.SIN_SPLIT
        if depth == arith.DEPTH_LIMIT or (passed and not parallel):
            limit += not passed
            hm = arith.scale_normal(h, nm)
            error = max(arith.midpoint_error(quad, arith.offset(left[3], hm, sign))
                        for sign, quad in zip((1, -1), quads))
            if error > worst[0]:
                worst = (error, (depth, lo, hi, arith.sine(a, b), a, b))
            item = stack.pop() if stack else None
        else:
            mid = 0.5 * (lo + hi)
            stack.append((right, nm, b, depth + 1, mid, hi))
            item = (left, a, nm, depth + 1, lo, mid)
    return tests, limit, worst


def run_case(args):
    (shape, vector, half_width, angle, length), plain = args
    op, pts = points(shape, vector)
    (c, n0, n3), = arith.pieces(op, pts)
    midpoint = computed_normal if plain else arith.midpoint_normal_b
    tests, limit, (error, where) = walk(c, n0, n3, half_width, px(TOLERANCE), midpoint)
    return Result(shape, vector, half_width, angle, length, tests, limit, error, where)


def sweep(cases, plain=False, processes=None):
    jobs = [(case, plain) for case in cases]
    processes = processes or min(4, os.cpu_count() or 1)
    if processes == 1:
        return [run_case(job) for job in jobs]
    with Pool(processes) as pool:
        return pool.map(run_case, jobs, chunksize=32)


def deviation(n, vector):
    """Angle in degrees between a Q14 normal and the left normal of the segment."""
    return math.degrees(math.atan2(n[0] * vector[0] + n[1] * vector[1],
                                   n[1] * vector[0] - n[0] * vector[1]))


def describe(result):
    r = result
    depth, lo, hi, sine, a, b = r.where
    return (f'{r.shape}, step {r.step}, {r.length:.1f} px at {r.angle:g} deg, half-width {r.half_width / 256:g} px: '
            f'error {r.error / 1024:.4f} px at depth {depth}, t {lo:.4f} to {hi:.4f}, sine {sine}, '
            f'normals off by {deviation(a, r.step):+.2f} and {deviation(b, r.step):+.2f} deg')


def summary(results):
    """Lines of the sweep table: cases, cases that set the flag, largest error, per shape."""
    lines = [f'{"shape":18s} {"cases":>6s} {"flagged":>8s} {"worst error":>12s}']
    for shape in SHAPES:
        own = [r for r in results if r.shape == shape]
        if not own:
            continue
        worst = max(own, key=lambda r: r.error)
        flagged = sum(r.limit > 0 for r in own)
        lines.append(f'{shape:18s} {len(own):6d} {flagged:8d} {worst.error / 1024:9.4f} px')
    return lines


def main():
    parser = argparse.ArgumentParser(description='Sweep straight and collinear segments through the B stepping.')
    parser.add_argument('--full', action='store_true', help='angles in steps of 1/4 degree, 49 lengths and 11 half-widths, in place of 1 degree, 9 and 3')
    parser.add_argument('--plain', action='store_true', help='take the computed midpoint normal throughout')
    parser.add_argument('--processes', type=int, default=None)
    parser.add_argument('--worst', type=int, default=5, help='cases to describe, smallest margin first')
    args = parser.parse_args()

    cases = list(grid(args.full))
    print(f'{len(cases)} cases, tolerance {TOLERANCE:g} px' + (', computed midpoint normal' if args.plain else ''))
    start = time.time()
    results = sweep(cases, args.plain, args.processes)
    for line in summary(results):
        print(line)
    flagged = sum(r.limit > 0 for r in results)
    print(f'{flagged} of {len(results)} cases set the depth-overflow flag, {time.time() - start:.0f} s')
    for r in sorted(results, key=lambda r: -r.error)[:args.worst]:
        print('  ' + describe(r))


if __name__ == '__main__':
    main()
