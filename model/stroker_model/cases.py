"""Test cases for the testbench"""

import argparse
import math
import random
from pathlib import Path

from . import arith, sweep
from .shapes import QUARTER, arc, circle, needle, px, units
from .stream import run_stream
from .words import CUBIC, QUADRATIC, parameters_word, segment_word

COMMAND = 'PYTHONPATH=model python3 -m stroker_model.cases --out tests/cases'
COMMAND_B = 'PYTHONPATH=model python3 -m stroker_model.cases --stepping B --out tests/cases'
DEFAULT_OUT = Path(__file__).resolve().parents[2] / 'tests' / 'cases'
OPS = {'quad': QUADRATIC, 'cubic': CUBIC}


class Case:
    def __init__(self):
        self.words = []
        self.labels = []
        self.open = False

    def parameters(self, half_width, tolerance):
        """Path parameters, both in pixels."""
        self.words.append(parameters_word(px(half_width), px(tolerance)))

    def segment(self, op, points, last, label=''):
        if not self.open:
            self.labels.append(label)
            self.open = True
        self.words.append(segment_word(OPS[op], points, last))
        if last:
            self.open = False

    def path(self, label, segments, half_width=None, tolerance=None):
        if half_width is not None:
            self.parameters(half_width, tolerance)
        for k, (op, points) in enumerate(segments):
            self.segment(op, points, k == len(segments) - 1, label)

    def noop(self, word):
        self.words.append(word)


def build(function):
    case = Case()
    function(case)
    return case


# Gauge artwork

class Gauge:
    def __init__(self, rng):
        self.radius = rng.uniform(100, 400)
        self.cx = rng.uniform(self.radius + 40, 2040 - self.radius - 40)
        self.cy = rng.uniform(self.radius + 40, 2040 - self.radius - 40)
        self.start = math.radians(135 + rng.uniform(-5, 5))
        self.angle = self.start + rng.uniform(0, 3 * QUARTER)

    def face(self, case, rng):
        cx, cy, radius, start = self.cx, self.cy, self.radius, self.start

        # Draw the dial track as three quarter arcs
        track = [('cubic', arc(cx, cy, radius, start + k * QUARTER)) for k in range(3)]
        case.path('dial track', track, rng.choice([2, 2.5, 3, 4, 5, 6]), 1 / 16)

        # Draw one or two zone arcs inside the track
        for k in range(rng.choice([1, 2])):
            zone = arc(cx, cy, radius - 12, start + (2 - k) * QUARTER)
            case.path('zone arc', [('cubic', zone)], rng.choice([3, 4, 5, 6]), 1 / 16)

        # Draw the bezel as two rings
        case.parameters(rng.choice([1, 1.5, 2]), 1 / 16)
        for gap in (18, 26):
            case.path('bezel', [('cubic', c) for c in circle(cx, cy, radius + gap, rng.uniform(0, QUARTER))])

    def pointer(self, case, rng):
        base = rng.uniform(3, 5)
        outline = needle(self.cx, self.cy, self.angle, 0.8 * self.radius, base)
        case.path('needle', outline, rng.choice([1, 1.5]), 1 / 16)
        hub = [('cubic', c) for c in circle(self.cx, self.cy, rng.uniform(8, 14), self.angle)]
        case.path('hub', hub, rng.choice([1, 1.5, 2]), 1 / 16)


def workload(case):
    rng = random.Random(1)
    tests = 0
    while tests < 20000:
        gauge = Gauge(rng)
        part = Case()
        gauge.face(part, rng)
        gauge.pointer(part, rng)
        tests += run_stream(part.words).tests
        case.words += part.words
        case.labels += part.labels


def arcs(case):
    rng = random.Random(2)
    for k in range(160):
        radius = rng.uniform(100, 400)
        cx = rng.uniform(radius, 2040 - radius)
        cy = rng.uniform(radius, 2040 - radius)
        segment = arc(cx, cy, radius, rng.uniform(0, 4 * QUARTER))
        case.path(f'arc {round(radius, -2):.0f}', [('cubic', segment)],
                  rng.choice([1, 2, 3, 4, 5, 6]), 1 / 16)


# Directed shapes

def precision(case):
    for tolerance in (1 / 8, 1 / 16):
        t = 'at 1/8' if tolerance == 1 / 8 else 'at 1/16'
        for radius in (60, 150, 400):
            for k in range(4):
                start = k * QUARTER + math.radians(17 * k)
                case.path(f'arc {radius} {t}', [('cubic', arc(1000, 1000, radius, start))], 3, tolerance)
        for length in (150, 320):
            for k, angle in enumerate((0.3, 1.9, 3.6)):
                case.path(f'needle {length} {t}', needle(1000, 1000, angle, length, 4), 1.5, tolerance)


DIRECTIONS = [(1, 0), (0, 1), (1, 1), (-1, 0), (0, -1), (-1, 1), (1, -1), (-1, -1)]


def tick(rng, dx, dy, fractions):
    """Straight segment with its control points at the given fractions of its length."""
    length = rng.choice([5, 8, 12, 20, 32, 40])
    x0 = rng.randint(200, 1800) + rng.randint(0, 15) / 16
    y0 = rng.randint(200, 1800) + rng.randint(0, 15) / 16
    points = [units(x0 + dx * length * f, y0 + dy * length * f) for f in fractions]
    return ('quad' if len(points) == 3 else 'cubic', points)


def ticks(case):
    rng = random.Random(3)
    case.path('example', [('quad', [units(100, 100), units(105, 100), units(110, 100)])], 3, 1 / 16)
    for dx, dy in DIRECTIONS:
        for k in range(2):
            case.path('tick quadratic', [tick(rng, dx, dy, (0, 0.5, 1))], rng.choice([1, 1.5, 2, 3]), 1 / 16)
            case.path('tick cubic', [tick(rng, dx, dy, (0, 1 / 3, 2 / 3, 1))], rng.choice([1, 1.5, 2, 3]), 1 / 16)


def cusp(case):
    for scale in (1, 4, 12, 40, 120):
        points = [units(500 + scale * x, 500 + scale * y) for x, y in ((0, 0), (3, 3), (0, 3), (3, 0))]
        case.path(f'cusp x{scale}', [('cubic', points)], 2, 1 / 16)
        mirrored = [units(1500 - scale * x, 500 + scale * y) for x, y in ((0, 0), (3, 3), (0, 3), (3, 0))]
        case.path(f'cusp mirrored x{scale}', [('cubic', mirrored)], 2, 1 / 16)
    case.path('retracted cubic', [('cubic', [units(300, 900), units(300, 900), units(420, 960), units(400, 1000)])], 2, 1 / 16)
    case.path('retracted quadratic', [('quad', [units(600, 900), units(600, 900), units(700, 980)])], 2, 1 / 16)
    case.path('retracted both', [('cubic', [units(900, 900), units(900, 900), units(1000, 960), units(1000, 960)])], 2, 1 / 16)
    case.path('retracted end', [('cubic', [units(1200, 900), units(1300, 880), units(1320, 1000), units(1320, 1000)])], 2, 1 / 16)


def near_parallel(rise):
    """Cubic whose end tangents are (64, 0) and (64, rise) pixels."""
    p2 = units(228, 100 + rise / 3)
    return [units(100, 100), units(164, 100), p2, (p2[0] + 64 * 16, p2[1] + round(rise * 16))]


def nearpar(case):
    for rise in (0.75, 1.0, 1.25):
        for tolerance in (1 / 16, 1 / 256, 0):
            case.path(f'rise {rise} tolerance {tolerance}', [('cubic', near_parallel(rise))], 2, tolerance)

    # Turn by 90 degrees and mirror, so that the sine takes both signs
    points = near_parallel(0.75)
    case.path('turned', [('cubic', [(8000 - y, x) for x, y in points])], 2, 1 / 16)
    case.path('mirrored', [('cubic', [(x, 8000 - y) for x, y in points])], 2, 1 / 16)


def depth(case):
    case.path('arc 400 at 1/256', [('cubic', arc(1000, 1000, 400, 0.4))], 3, 1 / 256)
    case.path('arc 250 at 0', [('cubic', arc(1000, 1000, 250, 2.0))], 2, 0)
    case.path('hairpin', [('cubic', [units(300, 300), units(330, 300), units(330, 306), units(300, 306)])], 6, 1 / 16)

    # Almost a cusp, so the short loop between the two roots is cut finely
    for gap in (0.02, 0.1):
        points = [units(500 + 40 * x, 800 + 40 * y) for x, y in ((0, 0), (3, 3), (0, 3), (3 + gap, 0))]
        case.path(f'near cusp {gap}', [('cubic', points)], 2, 1 / 16)


def coefficients(p):
    """k2, k1 and k0 of a cubic after their common shift, as curve analysis forms them."""
    a = arith.sub(p[1], p[0])
    b = arith.sub(p[2], p[1])
    c = arith.sub(p[3], p[2])
    big_a = (a[0] - 2 * b[0] + c[0], a[1] - 2 * b[1] + c[1])
    big_b = arith.sub(b, a)
    k2 = arith.cross(big_a, big_b)
    k1 = arith.cross(big_a, a)
    k0 = arith.cross(big_b, a)
    shift = max(0, max(arith.bitlen(k2), arith.bitlen(k1), arith.bitlen(k0)) - 15)
    return k2 >> shift, k1 >> shift, k0 >> shift


def root_seed_index(disc):
    """Entry of the square-root seed table that curve analysis reads for a discriminant."""
    x = disc & ((1 << 33) - 1)
    shift = (33 - x.bit_length()) >> 1
    x = (x << (2 * shift)) & ((1 << 33) - 1)
    if x >> 32:
        return 64 | ((x >> 26) & 63)
    return (x >> 25) & 63


def recip_seed_index(value):
    """Entry of the reciprocal seed table that curve analysis reads for a denominator."""
    if value == 0:
        return 0
    return ((value << (17 - value.bit_length())) >> 9) & 127


def root_denominator(p):
    """Denominator of the first root quotient, or None where analysis finds no root to divide for."""
    k2, k1, k0 = coefficients(p)
    disc = k1 * k1 - 4 * k2 * k0
    if k2 == 0:
        usable = k0 != 0 and k1 != 0 and (k0 < 0) != (k1 < 0) and abs(k0) < abs(k1)
        return abs(k1) if usable else None
    single = k1 == 0 and disc == 0
    first = not single and (k1 >= 0) == (k2 < 0)
    second = k0 != 0 and not single and (k0 < 0) == (k1 >= 0)
    return 2 * abs(k2) if disc >= 0 and (first or second) else None


def corners(case):
    # Two-root cubics a few pixels long, each with a leg below 1/16 px in the first, middle or last piece
    short_legs = [
        [(1, 17), (3, 16), (-9, -34), (14, 62)],
        [(3, -5), (-6, -3), (-2, -6), (0, 6)],
        [(11, 23), (-22, 6), (8, 32), (-27, 0)],
        [(-16, -9), (8, -9), (-10, -10), (10, -4)],
        [(1, 7), (-5, -4), (-5, -2), (1, 2)],
        [(-4, 14), (-9, -30), (-5, 4), (-7, 4)],
        [(-3, -3), (-1, 7), (-7, 6), (0, 6)],
        [(-6, -7), (8, -4), (0, -6), (-3, 8)],
        [(-5, -7), (14, -9), (-13, 4), (14, -10)],
        [(-19, 31), (-9, -4), (30, 21), (-25, -14)],
        [(-14, 14), (4, -13), (8, -11), (-6, -2)],
    ]
    for k, points in enumerate(short_legs):
        x0, y0 = units(200 + 20 * k, 200)
        case.path('short legs', [('cubic', [(x0 + x, y0 + y) for x, y in points])], 2, 1 / 16)

    # Cusps whose coefficients need no shift, k1 = 128 and k2 k0 = 4096
    for points in ([(0, 0), (16, 0), (32, 2), (-16, -2)], [(0, 0), (32, 0), (64, 1), (-32, -1)]):
        x0, y0 = units(500, 200)
        case.path('small cusp', [('cubic', [(x0 + x, y0 + y) for x, y in points])], 2, 1 / 16)
        case.path('small cusp mirrored', [('cubic', [(x0 - x, y0 + y) for x, y in points])], 2, 1 / 16)

    # Inflections with k2 = 0, at t = 1/2 and 1/4
    case.path('linear root', [('cubic', [units(600, 300), units(610, 300), units(610, 310), units(620, 310)])], 2, 1 / 16)
    case.path('linear root', [('cubic', [units(600, 400), units(610, 400), units(610, 410), units(640, 390)])], 2, 1 / 16)

    # Zero directions, and directions at 45 degrees with the largest sums of squares
    case.path('dot', [('cubic', [units(700, 300)] * 4)], 2, 1 / 16)
    case.path('dot', [('quad', [units(710, 300)] * 3)], 2, 1 / 16)
    for reach in (2047, 2010):
        case.path('diagonal', [('cubic', [(0, 0), (reach, reach), (2 * reach, reach), (3 * reach, 0)])], 1, 1)

    # U-turns whose control point is limited to 8192 px on one side
    case.path('wide turn', [('cubic', [(-12000, -12000), (-7088, -11728), (-7088, 4224), (-12000, 4496)])], 1, 1)
    case.path('wide turn', [('cubic', [(-12000, -12000), (-2976, -12416), (-2976, 9392), (-12000, 8976)])], 1, 1)

    # Cubics whose midpoint normals lie close to a rounding step of the Newton term
    near_steps = [
        ([(0, 0), (-450, 208), (-394, 557), (324, 1043)], 2),
        ([(0, 0), (100, -414), (-199, -575), (-846, -589)], 4),
        ([(0, 0), (242, -207), (110, -596), (-30, -771)], 1),
        ([(0, 0), (-179, -511), (-448, -391), (-834, 484)], 1),
        ([(0, 0), (-21, 197), (182, 430), (810, 845)], 2),
    ]
    for k, (points, half_width) in enumerate(near_steps):
        x0, y0 = units(300 + 150 * k, 800)
        case.path('near a step', [('cubic', [(x0 + x, y0 + y) for x, y in points])], half_width, 1 / 16)

    # Random cubics until every entry of both seed tables of the root finder has been read
    rng = random.Random(12)
    roots = set()
    denominators = set()
    while len(roots) < 128 or len(denominators) < 128:
        size = rng.choice([40, 200, 1000, 4000])
        points = [(rng.randint(-size, size), rng.randint(-size, size)) for _ in range(4)]
        k2, k1, k0 = coefficients(points)
        root = root_seed_index(k1 * k1 - 4 * k2 * k0)
        denominator = root_denominator(points)
        denominator = None if denominator is None else recip_seed_index(denominator)
        if root in roots and denominator in denominators | {None}:
            continue
        roots.add(root)
        if denominator is not None:
            denominators.add(denominator)
        case.path('seed sweep', [('cubic', points)], 1, 1)


def tagwrap(case):
    case.path('long arc', [('cubic', arc(1000, 1000, 300, 0.7))], 3, 0)
    case.parameters(1.5, 1 / 16)
    for k in range(40):
        y = 100 + 40 * k
        case.path('tick', [('quad', [units(1500, y), units(1510, y), units(1520, y)])])


def nearstraight(case):
    case.path('review example', [('quad', [units(0, 0), units(100, 1 / 16), units(200, 1 / 16)])], 2, 1 / 16)
    for bulge in (1 / 16, 1 / 8, 1 / 4, 1 / 2, 1):
        for turn in range(4):
            c, s = [(1, 0), (0, 1), (-1, 0), (0, -1)][turn]

            def at(x, y):
                return units(1000 + c * x - s * y, 1000 + s * x + c * y)

            case.path(f'quadratic bulge {bulge}', [('quad', [at(0, 0), at(100, bulge), at(200, bulge)])], 2, 1 / 16)
            case.path(f'cubic bulge {bulge}', [('cubic', [at(0, 0), at(70, bulge), at(140, bulge), at(200, 0)])],
                      2, 1 / 16)

    # Straight but unevenly parametrized, so the midpoints of curve and chord differ
    rng = random.Random(4)
    for dx, dy in DIRECTIONS[:3]:
        case.path('collinear uneven', [tick(rng, dx, dy, (0, 0.25, 1))], 2, 1 / 16)
        case.path('collinear uneven', [tick(rng, dx, dy, (0, 0, 1))], 2, 1 / 16)
        case.path('collinear uneven', [tick(rng, dx, dy, (0, 0.1, 0.75, 1))], 2, 1 / 16)

    for length in (100, 400, 1000):
        case.path(f'long quadratic {length}', [('quad', [units(-500, -800), units(-500 + length / 2, -800 + length / 200),
                                                        units(-500 + length, -800)])], 3, 1 / 16)


def saturate(case):
    edge = 2047.9375
    case.path('top edge', [('quad', [units(-2048, -2048), units(0, -2048), units(edge, -2048)])], 255.99, 1 / 16)
    case.path('right edge', [('cubic', [units(edge, -2048), units(edge, -700), units(edge, 700), units(edge, edge)])],
              255.99, 1 / 16)
    case.path('corner arc', [('cubic', arc(1900, 1900, 140, 0.0))], 200, 1 / 8)
    case.path('far corner', [('cubic', arc(-1900, -1900, 140, 2.0))], 120, 1 / 8)
    case.path('diagonal', [('quad', [units(-2048, edge), units(0, 0), units(edge, -2048)])], 200, 1 / 16)
    case.path('sweep', [('cubic', [units(-2000, 0), units(-2000, -2048), units(2000, edge), units(2000, 0)])], 160, 1 / 4)


def mixed(case):
    rng = random.Random(11)

    # Open with a segment before any path parameters
    case.path('before parameters', [('quad', [units(10, 10), units(20, 10), units(30, 10)])])

    for k in range(60):
        cx = rng.uniform(-1800, 1800)
        cy = rng.uniform(-1800, 1800)
        count = rng.randint(1, 4)
        case.parameters(rng.choice([0.5, 1, 2, 4, 8]), rng.choice([1 / 16, 1 / 8, 1 / 4, 1 / 2]))
        x, y = cx, cy
        for s in range(count):
            op = rng.choice(['quad', 'cubic'])
            points = [(x, y)] + [(x + rng.uniform(-120, 120), y + rng.uniform(-120, 120)) for _ in range(3)]
            x, y = points[2] if op == 'quad' else points[3]
            case.segment(op, [units(*p) for p in points], s == count - 1, 'random')

            # Put no-operation words and a change of parameters between segments
            if rng.random() < 0.2:
                case.noop((rng.randint(3, 7) << 157) | rng.getrandbits(157))
            if s == 0 and count > 1 and rng.random() < 0.3:
                case.parameters(rng.choice([1, 3, 6]), rng.choice([1 / 16, 1 / 8]))


CASES = {
    'workload': workload,
    'arcs': arcs,
    'precision': precision,
    'ticks': ticks,
    'cusp': cusp,
    'nearpar': nearpar,
    'depth': depth,
    'tagwrap': tagwrap,
    'nearstraight': nearstraight,
    'saturate': saturate,
    'corners': corners,
    'mixed': mixed,
}


# B stepping cases

def b_lines(case):
    # Split above the depth limit and emitted as lines at it, with either sign of the sine.
    # The A stepping accepts the first at depth 0 and the second at depth 2.
    case.path('rise 0.75', [('cubic', near_parallel(0.75))], 2, 1)
    points = near_parallel(0.75)
    case.path('rise 0.75 mirrored', [('cubic', [(x, 8000 - y) for x, y in points])], 2, 1 / 16)

    # Sine exactly 1/64, which is accepted at depth 0 as in the A stepping
    case.path('rise 1.0', [('cubic', near_parallel(1.0))], 2, 1)


def b_overflow(case):
    # Out of tolerance at the depth limit, as lines and as computed quads
    case.path('rise 0.75 at 0', [('cubic', near_parallel(0.75))], 2, 0)
    case.path('hairpin', [('cubic', [units(300, 300), units(330, 300), units(330, 306), units(300, 306)])], 6, 1 / 16)


# The largest test error of each shape in the default sweep
SWEEP_WORST = [
    ('quadratic', (7, 3), 1),
    ('cubic', (5, 1), 1),
    ('uneven 1/4 1/2', (783, 166), 3.5),
    ('uneven 1/8 3/4', (281, 253), 1),
    ('retracted 0 1/2', (800, 14), 1),
]


def b_sweep(case):
    for shape, step, half_width in SWEEP_WORST:
        op, points = sweep.points(shape, step)
        case.path(shape, [(op, points)], half_width, sweep.TOLERANCE)


def b_straight(case):
    for label, dx, dy in (('horizontal', 1, 0), ('vertical', 0, 1), ('45 degrees', 1, 1)):
        case.path(f'tick {label}', [('cubic', [units(200 + 5 * f * dx, 200 + 5 * f * dy) for f in (0, 1 / 3, 2 / 3, 1)])],
                  2, 1 / 16)

    # The 135-degree tick of the ticks case, whose midpoint normals were several degrees off
    case.path('tick 135 degrees', [('cubic', [(23962, 18475), (23935, 18502), (23909, 18528), (23882, 18555)])], 2, 1 / 16)


# The B stepping writes every case above as b_NAME, and these cases only in that stepping
B_CASES = {
    'lines': b_lines,
    'overflow': b_overflow,
    'sweep': b_sweep,
    'straight': b_straight,
}


def stepping_cases(stepping):
    """Cases that a stepping writes, by name."""
    return CASES | B_CASES if stepping == 'B' else CASES


def file_name(name, stepping):
    return f'b_{name}' if stepping == 'B' else name


# Files

def write_case(name, case, out, stepping='A', command=COMMAND):
    stream = run_stream(case.words, stepping)
    header = f'// {command}\n'

    def write(suffix, lines):
        (out / f'{name}.{suffix}.hex').write_text(header + ''.join(line + '\n' for line in lines))

    write('in', [f'{w:040x}' for w in case.words])
    write('exp', [f'{w:052x}' for w in stream.words])
    write('piece', [f'{(p.tests << 32) | (p.path << 16) | len(p.words):016x}' for p in stream.pieces])
    write('meta', [f'{v:08x}' for v in (len(case.words), len(stream.words), len(stream.pieces),
                                         stream.paths, stream.tests)])
    return stream


def main():
    parser = argparse.ArgumentParser(description='Write the test cases and their expected output.')
    parser.add_argument('--out', type=Path, default=DEFAULT_OUT)
    parser.add_argument('--stepping', default='A', choices='AB')
    parser.add_argument('cases', nargs='*')
    args = parser.parse_args()

    cases = stepping_cases(args.stepping)
    command = COMMAND_B if args.stepping == 'B' else COMMAND
    if args.out != DEFAULT_OUT:
        command = command.replace('tests/cases', str(args.out))
    unknown = [name for name in args.cases if name not in cases]
    if unknown:
        parser.error(f'no {args.stepping} stepping case {", ".join(unknown)}')
    args.out.mkdir(parents=True, exist_ok=True)
    for name in args.cases or list(cases):
        stem = file_name(name, args.stepping)
        stream = write_case(stem, build(cases[name]), args.out, args.stepping, command)
        print(f'{stem}: {stream.intake_words} intake words, {len(stream.words)} output words, '
              f'{len(stream.pieces)} pieces, {stream.paths} paths, {stream.tests} tests, '
              f'{stream.limit} at the depth limit' + (', overflow' if stream.overflow else ''))


if __name__ == '__main__':
    main()
