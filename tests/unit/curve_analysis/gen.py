#!/usr/bin/env python3
"""Intake words and expected pieces for the curve analysis testbench."""

import argparse
import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / 'model'))

from stroker_model import arith  # noqa: E402
from stroker_model.shapes import arc  # noqa: E402
from stroker_model.words import (CUBIC, PARAMETERS, QUADRATIC, decode_intake, field,  # noqa: E402
                                 parameters_word, segment_word)

TAGS = 32
LIMIT = 32767


def clamp(v):
    return max(-LIMIT - 1, min(LIMIT, int(v)))


def fit(points):
    return [(clamp(x), clamp(y)) for x, y in points]


# Segment shapes, in input units (1/16 px)

def random_points(rng, count):
    scale = rng.choice([1 << 15, 1 << 12, 1 << 8, 1 << 4, 40])
    cx = rng.randint(-LIMIT + scale, LIMIT - scale) if scale < LIMIT else 0
    cy = rng.randint(-LIMIT + scale, LIMIT - scale) if scale < LIMIT else 0
    return fit([(cx + rng.randint(-scale, scale - 1), cy + rng.randint(-scale, scale - 1))
                for _ in range(count)])


def transform(rng, points, scale=None):
    """Rotate, scale and move a shape given around the origin."""
    if scale is None:
        scale = 2 ** rng.uniform(0, 11)
    angle = rng.uniform(0, 2 * math.pi)
    c, s = math.cos(angle), math.sin(angle)
    reach = max(1, max(abs(v) for p in points for v in p)) * scale
    span = max(0, LIMIT - int(reach) - 2)
    ox = rng.randint(-span, span)
    oy = rng.randint(-span, span)
    return fit([(ox + scale * (x * c - y * s), oy + scale * (x * s + y * c)) for x, y in points])


def cusp(rng):
    return transform(rng, [(0, 0), (3, 3), (0, 3), (3, 0)])


def cusp_exact(rng):
    k = rng.randint(1, 2000)
    ox = rng.randint(-20000, 20000)
    oy = rng.randint(-20000, 20000)
    return fit([(ox, oy), (ox + 3 * k, oy + 3 * k), (ox, oy + 3 * k), (ox + 3 * k, oy)])


def s_curve(rng):
    a = rng.uniform(0.2, 3)
    return transform(rng, [(0, 0), (1, a), (2, -a), (3, 0)])


def double_inflection(rng):
    # Control polygon that crosses itself twice keeps two inflections inside
    a = rng.uniform(0.5, 2)
    b = rng.uniform(-0.5, 0.5)
    return transform(rng, [(0, 0), (3, a), (-1, a + b), (2, 0)])


def loop(rng):
    return transform(rng, [(0, 0), (4, 3), (-1, 3), (3, 0)])


def retracted(rng):
    p = random_points(rng, 4)
    kind = rng.randrange(3)
    if kind == 0:
        p[1] = p[0]
    elif kind == 1:
        p[2] = p[3]
    else:
        p[1] = p[0]
        p[2] = p[3]
    return p


def near_degenerate(rng):
    base = random_points(rng, 1)[0]
    return fit([(base[0] + rng.randint(-20, 20), base[1] + rng.randint(-20, 20)) for _ in range(4)])


def collinear(rng):
    x0, y0 = random_points(rng, 1)[0]
    dx, dy = rng.randint(-300, 300), rng.randint(-300, 300)
    ts = sorted(rng.uniform(-1, 2) for _ in range(4)) if rng.random() < 0.5 else \
        [rng.uniform(-1, 2) for _ in range(4)]
    return fit([(x0 + t * dx * 20, y0 + t * dy * 20) for t in ts])


def gauge_arc(rng):
    radius = rng.uniform(100, 400)
    cx = rng.uniform(radius - 2040, 2040 - radius)
    cy = rng.uniform(radius - 2040, 2040 - radius)
    return fit(arc(cx, cy, radius, rng.uniform(0, 2 * math.pi), rng.uniform(0.3, math.pi / 2)))


def raw_roots(points):
    """Inflection parameters as the model finds them, before the range check."""
    a = [points[1][i] - points[0][i] for i in range(2)]
    b = [points[2][i] - points[1][i] for i in range(2)]
    c = [points[3][i] - points[2][i] for i in range(2)]
    big_a = [a[i] - 2 * b[i] + c[i] for i in range(2)]
    big_b = [b[i] - a[i] for i in range(2)]
    k = [arith.cross(big_a, big_b), arith.cross(big_a, a), arith.cross(big_b, a)]
    shift = max(0, max(arith.bitlen(v) for v in k) - 15)
    k2, k1, k0 = (v >> shift for v in k)
    pairs = []
    if k2 == 0:
        pairs.append((-k0, k1))
    else:
        disc = k1 * k1 - 4 * k2 * k0
        if disc >= 0:
            r = arith.isqrt(disc)
            q = -(k1 + (r if k1 >= 0 else -r))
            pairs += [(q, 2 * k2), (2 * k0, q)]
    return [(abs(n) << 16) // abs(d) for n, d in pairs if n and d and (n < 0) == (d < 0)]


def near_end(t):
    return 200 <= t <= 320 or 65216 <= t <= 65340


def edge_root(rng):
    """A cubic with a root near 2^-8 or 1 - 2^-8, where the range check decides."""
    while True:
        p = transform(rng, [(0, 0), (rng.uniform(0, 3), rng.uniform(-2, 2)),
                            (rng.uniform(0, 3), rng.uniform(-2, 2)), (3, 0)])
        if any(near_end(t) for t in raw_roots(p)):
            return p


CUBIC_SHAPES = [
    (random_points, 8), (cusp, 2), (cusp_exact, 1), (s_curve, 3), (double_inflection, 3),
    (loop, 2), (retracted, 2), (near_degenerate, 2), (collinear, 1), (gauge_arc, 2),
    (edge_root, 1),
]


def random_cubic(rng):
    shapes, weights = zip(*CUBIC_SHAPES)
    shape = rng.choices(shapes, weights)[0]
    return shape(rng) if shape is not random_points else random_points(rng, 4)


def random_quad(rng):
    kind = rng.randrange(6)
    if kind == 0:
        p = near_degenerate(rng)[:3]
    elif kind == 1:
        p = retracted(rng)[:3]
    elif kind == 2:
        p = collinear(rng)[:3]
    else:
        p = random_points(rng, 3)
    # The unused P3 of a quadratic carries no meaning
    return p + random_points(rng, 1)


# Streams

class Stream:
    def __init__(self):
        self.words = []
        self.pieces = []
        self.paths = 0
        self.in_path = False
        self.half_width = 0
        self.tolerance = 0
        self.counts = {'cubic': 0, 'quad': 0, 'roots0': 0, 'roots1': 0, 'roots2': 0,
                       'linear': 0, 'edge': 0, 'noop': 0, 'parameters': 0}

    def parameters(self, half_width, tolerance):
        self.words.append(parameters_word(half_width, tolerance))
        self.half_width = half_width
        self.tolerance = tolerance
        self.counts['parameters'] += 1

    def noop(self, rng):
        op = rng.randint(3, 7)
        self.words.append((op << 157) | rng.getrandbits(157))
        self.counts['noop'] += 1

    def segment(self, kind, points, last):
        op = CUBIC if kind == 'cubic' else QUADRATIC
        word = segment_word(op, points, last)
        self.words.append(word)
        if not self.in_path:
            self.paths += 1
            self.in_path = True
        tag = (self.paths - 1) % TAGS
        _op, _last, pts, _hw, _tol = decode_intake(word)
        if kind == 'cubic':
            roots = arith.inflection_roots(pts)
            self.counts['cubic'] += 1
            self.counts['roots%d' % len(roots)] += 1
            if linear(pts):
                self.counts['linear'] += 1
            if any(near_end(t) for t in raw_roots(pts)):
                self.counts['edge'] += 1
        else:
            self.counts['quad'] += 1
        pieces = arith.pieces('cubic' if kind == 'cubic' else 'quad', pts)
        for k, (curve, n0, n3) in enumerate(pieces):
            self.pieces.append(pack(curve, n0, n3, self.half_width, self.tolerance, tag,
                                    last and k == len(pieces) - 1))
        if last:
            self.in_path = False

    def write(self, out, name):
        (out / f'{name}.words.hex').write_text(''.join(f'{w:040x}\n' for w in self.words))
        (out / f'{name}.pieces.hex').write_text(''.join(f'{p:066x}\n' for p in self.pieces))
        segments = self.counts['cubic'] + self.counts['quad']
        (out / f'{name}.meta').write_text(f'{len(self.words)} {len(self.pieces)} {segments} {self.paths} '
                                          f'{self.counts["cubic"]} {self.counts["quad"]}\n')


def linear(points):
    a = [points[1][i] - points[0][i] for i in range(2)]
    b = [points[2][i] - points[1][i] for i in range(2)]
    c = [points[3][i] - points[2][i] for i in range(2)]
    big_a = [a[i] - 2 * b[i] + c[i] for i in range(2)]
    big_b = [b[i] - a[i] for i in range(2)]
    k = [arith.cross(big_a, big_b), arith.cross(big_a, a), arith.cross(big_b, a)]
    shift = max(0, max(arith.bitlen(v) for v in k) - 15)
    return (k[0] >> shift) == 0


def pack(curve, n0, n3, half_width, tolerance, tag, last):
    value = 0
    position = 0
    for point in curve:
        for v in point:
            value |= field(v, 20) << position
            position += 20
    for normal in (n0, n3):
        for v in normal:
            value |= field(v, 16) << position
            position += 16
    value |= field(half_width, 16) << 224
    value |= field(tolerance, 16) << 240
    value |= field(tag, 5) << 256
    value |= int(last) << 261
    return value


def mixed(rng, segments):
    """Random and directed segments in paths of 1 to 6, with parameters and no-ops."""
    stream = Stream()
    stream.parameters(rng.randrange(1 << 16), rng.randrange(1 << 16))
    left = 0
    for _ in range(segments):
        if rng.random() < 0.08:
            stream.parameters(rng.randrange(1 << 16), rng.randrange(1 << 16))
        if rng.random() < 0.05:
            stream.noop(rng)
        if left == 0:
            left = rng.choice([1, 1, 2, 3, 6])
        left -= 1
        if rng.random() < 0.6:
            stream.segment('cubic', random_cubic(rng), left == 0)
        else:
            stream.segment('quad', random_quad(rng), left == 0)
    if stream.in_path:
        stream.segment('quad', random_quad(rng), True)
    return stream


def only(rng, count, shape, kind='cubic'):
    """Back-to-back segments of one shape, one path each."""
    stream = Stream()
    stream.parameters(3 * 256, 16)
    for _ in range(count):
        stream.segment(kind, shape(rng), True)
    return stream


def two_roots(rng):
    while True:
        p = random_points(rng, 4)
        if len(arith.inflection_roots(p)) == 2:
            return p


def burst(rng, groups):
    """A cubic with two roots, then five quadratics, in one path."""
    stream = Stream()
    stream.parameters(3 * 256, 16)
    for _ in range(groups):
        stream.segment('cubic', two_roots(rng), False)
        for k in range(5):
            stream.segment('quad', random_quad(rng), k == 4)
    return stream


def one_root(rng):
    while True:
        p = s_curve(rng)
        if len(arith.inflection_roots(p)) == 1:
            return p


def replay(path):
    """The intake words of a test case, as the front end sends them."""
    stream = Stream()
    for line in path.read_text().splitlines():
        line = line.strip()
        if not line or line.startswith('//'):
            continue
        word = int(line, 16)
        op, last, points, half_width, tolerance = decode_intake(word)
        if op == PARAMETERS:
            stream.parameters(half_width, tolerance)
        elif op in (QUADRATIC, CUBIC):
            stream.segment('cubic' if op == CUBIC else 'quad', points, last)
        else:
            stream.words.append(word)
            stream.counts['noop'] += 1
    return stream


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--out', required=True)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--segments', type=int, default=3000)
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    rng = random.Random(args.seed)

    streams = {
        'mixed': mixed(rng, args.segments),
        'cubic2': only(rng, 200, two_roots),
        'cubic1': only(rng, 200, one_root),
        'cubic0': only(rng, 200, gauge_arc),
        'quad': only(rng, 200, random_quad, 'quad'),
        'burst': burst(rng, 60),
        'workload': replay(Path(__file__).resolve().parents[2] / 'cases' / 'workload.in.hex'),
    }
    for name, stream in streams.items():
        stream.write(out, name)
        c = stream.counts
        print(f'{name}: {len(stream.words)} words, {c["cubic"]} cubics ({c["roots0"]}/{c["roots1"]}/'
              f'{c["roots2"]} with 0/1/2 roots, {c["linear"]} linear, {c["edge"]} near an end), '
              f'{c["quad"]} quadratics, '
              f'{stream.paths} paths, {len(stream.pieces)} pieces')
    return 0


if __name__ == '__main__':
    sys.exit(main())
