"""Comparison against the exact offset"""

import argparse
import math
from dataclasses import dataclass

from . import arith
from .cases import CASES, build
from .stream import run_stream

OFFSET_SAMPLES = 32
QUAD_SAMPLES = 17
GOLDEN_STEPS = 24


@dataclass
class Leaf:
    piece: object
    index: int
    depth: int
    passed: bool
    span: tuple
    error: float = 0.0
    folded: bool = False


# Subdivision with depths

def walk(piece, stepping='A'):
    """Accepted sub-curves of a piece in emit order, with depth and parameter range."""
    leaves = []
    stack = []
    item = (piece.curve, piece.n0, piece.n3, 0, 0.0, 1.0)
    while item is not None:
        cur, a, b, depth, lo, hi = item
        if stepping == 'B':
            passed, quads, left, right, nm, parallel = arith.fit_test_b(cur, a, b, piece.half_width, piece.tolerance)
        else:
            passed, quads, left, right, nm = arith.fit_test(cur, a, b, piece.half_width, piece.tolerance)
            parallel = False
        if depth == arith.DEPTH_LIMIT or (passed and not parallel):
            leaves.append((quads, depth, passed, (lo, hi)))
            item = stack.pop() if stack else None
        else:
            mid = 0.5 * (lo + hi)
            stack.append((right, nm, b, depth + 1, mid, hi))
            item = (left, a, nm, depth + 1, lo, mid)
    if [q for q, *_ in leaves] != piece.quads:
        raise AssertionError('walk disagrees with the stream model')
    return leaves


# Exact segment in pixels

class Segment:
    def __init__(self, op, points):
        pts = [(x / 16.0, y / 16.0) for x, y in points]
        if op == 'quad':
            p0, p1, p2 = pts[:3]
            pts = [p0,
                   (p0[0] + 2.0 / 3.0 * (p1[0] - p0[0]), p0[1] + 2.0 / 3.0 * (p1[1] - p0[1])),
                   (p2[0] + 2.0 / 3.0 * (p1[0] - p2[0]), p2[1] + 2.0 / 3.0 * (p1[1] - p2[1])),
                   p2]
        self.p = pts
        self.scale = max(1.0, max(abs(v) for q in pts for v in q))

    def point(self, t):
        s = 1.0 - t
        b0, b1, b2, b3 = s * s * s, 3 * s * s * t, 3 * s * t * t, t * t * t
        p = self.p
        return (b0 * p[0][0] + b1 * p[1][0] + b2 * p[2][0] + b3 * p[3][0],
                b0 * p[0][1] + b1 * p[1][1] + b2 * p[2][1] + b3 * p[3][1])

    def derivatives(self, t):
        p = self.p
        a = (p[1][0] - p[0][0], p[1][1] - p[0][1])
        b = (p[2][0] - p[1][0], p[2][1] - p[1][1])
        c = (p[3][0] - p[2][0], p[3][1] - p[2][1])
        s = 1.0 - t
        d1 = tuple(3 * (s * s * a[k] + 2 * s * t * b[k] + t * t * c[k]) for k in range(2))
        d2 = tuple(6 * (s * (b[k] - a[k]) + t * (c[k] - b[k])) for k in range(2))
        d3 = tuple(6 * (c[k] - 2 * b[k] + a[k]) for k in range(2))
        return d1, d2, d3

    def direction(self, t, inward):
        """Tangent at t. At a zero derivative the limit from the inside of the range is taken."""
        d1, d2, d3 = self.derivatives(t)
        small = 1e-9 * self.scale
        if math.hypot(*d1) > small:
            return d1
        if math.hypot(*d2) > small:
            return (inward * d2[0], inward * d2[1])
        return d3

    def radius(self, t):
        """Radius of curvature at t, infinite where the curve is straight."""
        d1, d2, _ = self.derivatives(t)
        bend = abs(d1[0] * d2[1] - d1[1] * d2[0])
        return math.inf if bend == 0.0 else math.hypot(*d1) ** 3 / bend

    def offset(self, t, h, inward):
        x, y = self.point(t)
        dx, dy = self.direction(t, inward)
        length = math.hypot(dx, dy)
        if length == 0.0:
            return (x, y + h)
        return (x - h * dy / length, y + h * dx / length)


# Distance of one quad to the exact offset

def quad_point(q, s):
    r = 1.0 - s
    return (r * r * q[0][0] + 2 * r * s * q[1][0] + s * s * q[2][0],
            r * r * q[0][1] + 2 * r * s * q[1][1] + s * s * q[2][1])


def quad_distance(segment, quad, t0, t1, h):
    """Largest distance from points of the quad to the offset over [t0, t1], in pixels."""
    mid = 0.5 * (t0 + t1)

    def offset(t):
        return segment.offset(t, h, 1.0 if t < mid else -1.0)

    ts = [t0 + (t1 - t0) * k / OFFSET_SAMPLES for k in range(OFFSET_SAMPLES + 1)]
    curve = [offset(t) for t in ts]
    worst = 0.0
    for k in range(QUAD_SAMPLES):
        q = quad_point(quad, k / (QUAD_SAMPLES - 1))

        # Find the nearest sample, then refine between its neighbours
        near = min(range(len(curve)), key=lambda i: (curve[i][0] - q[0]) ** 2 + (curve[i][1] - q[1]) ** 2)
        lo = ts[max(0, near - 1)]
        hi = ts[min(len(ts) - 1, near + 1)]
        ratio = (math.sqrt(5.0) - 1.0) / 2.0

        def dist(t):
            o = offset(t)
            return (o[0] - q[0]) ** 2 + (o[1] - q[1]) ** 2

        a = hi - ratio * (hi - lo)
        b = lo + ratio * (hi - lo)
        fa, fb = dist(a), dist(b)
        for _ in range(GOLDEN_STEPS):
            if fa < fb:
                hi, b, fb = b, a, fa
                a = hi - ratio * (hi - lo)
                fa = dist(a)
            else:
                lo, a, fa = a, b, fb
                b = lo + ratio * (hi - lo)
                fb = dist(b)
        d = min(fa, fb, dist(ts[near]))
        worst = max(worst, math.sqrt(d))
    return worst


def compare_piece(piece, stepping='A'):
    """Leaves of a piece with the exact error of the worse side of each."""
    segment = Segment(piece.op, piece.points)
    h = piece.half_width / 256.0
    start, end = piece.span
    leaves = []
    for index, (quads, depth, passed, (lo, hi)) in enumerate(walk(piece, stepping)):
        t0 = start + (end - start) * lo
        t1 = start + (end - start) * hi
        leaf = Leaf(piece, index, depth, passed, (t0, t1))

        # Mark sub-curves where one offset side folds over, which no quad can follow
        radius = min(segment.radius(t0 + (t1 - t0) * k / OFFSET_SAMPLES) for k in range(OFFSET_SAMPLES + 1))
        leaf.folded = radius < h
        for sign, quad in zip((1.0, -1.0), quads):
            q = [(x / 256.0, y / 256.0) for x, y in quad]
            leaf.error = max(leaf.error, quad_distance(segment, q, t0, t1, sign * h))
        leaves.append(leaf)
    return leaves


@dataclass
class Report:
    leaves: list
    worst: float
    worst_ratio: float
    over: list
    limit: list


def compare(pieces, stepping='A'):
    leaves = [leaf for piece in pieces for leaf in compare_piece(piece, stepping)]
    over = [leaf for leaf in leaves
            if leaf.depth < arith.DEPTH_LIMIT and leaf.error > leaf.piece.tolerance / 256.0]
    limit = [leaf for leaf in leaves if leaf.depth == arith.DEPTH_LIMIT]
    worst = max((leaf.error for leaf in leaves), default=0.0)
    ratio = max((leaf.error * 256.0 / leaf.piece.tolerance for leaf in leaves
                 if leaf.piece.tolerance and leaf.depth < arith.DEPTH_LIMIT), default=0.0)
    return Report(leaves, worst, ratio, over, limit)


def main():
    parser = argparse.ArgumentParser(description='Compare emitted quads with the exact offset.')
    parser.add_argument('cases', nargs='*', default=['precision'])
    parser.add_argument('--stepping', default='A', choices='AB')
    parser.add_argument('--labels', action='store_true', help='break the figures down by shape')
    parser.add_argument('--quiet', action='store_true', help='leave out the list of quads over the tolerance')
    args = parser.parse_args()

    for name in args.cases:
        case = build(CASES[name])
        stream = run_stream(case.words, args.stepping)
        report = compare(stream.pieces, args.stepping)
        print(f'{name}: {len(report.leaves)} quads, worst {report.worst:.4f} px, '
              f'worst below the limit {report.worst_ratio:.3f} of the tolerance, '
              f'{len(report.over)} over the tolerance below the limit, {len(report.limit)} at the limit')
        beyond = [leaf for leaf in report.over if leaf.error > (leaf.piece.tolerance + 1) / 256]
        print(f'  over by more than 1/256 px: {len(beyond)}, '
              f'of them where the offset folds: {sum(leaf.folded for leaf in beyond)}')
        for leaf in [] if args.quiet else report.over:
            p = leaf.piece
            print(f'  over: path {p.path} segment {p.segment} quad {leaf.index} depth {leaf.depth} '
                  f'error {leaf.error:.4f} px, tolerance {p.tolerance / 256:.4f} px'
                  + (', offset folds' if leaf.folded else ''))
        if args.labels:
            labels = {}
            for leaf in report.leaves:
                labels.setdefault(case.labels[leaf.piece.path], []).append(leaf)
            for label, leaves in labels.items():
                pieces = {id(leaf.piece): leaf.piece for leaf in leaves}.values()
                print(f'  {label:24s} paths {len({p.path for p in pieces}):3d}  '
                      f'tests {sum(p.tests for p in pieces):5d}  '
                      f'worst {max(leaf.error for leaf in leaves):.4f} px  '
                      f'at limit {sum(leaf.depth == arith.DEPTH_LIMIT for leaf in leaves)}')


if __name__ == '__main__':
    main()
