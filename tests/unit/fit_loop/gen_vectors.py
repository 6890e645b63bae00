#!/usr/bin/env python3
"""Pieces and expected output words for the fit loop unit test."""

import argparse
import math
import os
import random
import re
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), '..', '..', '..'))
sys.path.insert(0, os.path.join(ROOT, 'model'))

from stroker_model import arith, shapes, words  # noqa: E402

QUADS_MASK = (1 << 192) - 1


def field(value, bits):
    return value & ((1 << bits) - 1)


def pack_piece(curve, n0, n3, half_width, tolerance, tag, last):
    word = 0
    position = 0
    for point in curve:
        for v in point:
            word |= field(v, 20) << position
            position += 20
    for n in (n0, n3):
        word |= field(n[0], 16) << position
        word |= field(n[1], 16) << (position + 16)
        position += 32
    word |= half_width << 224
    word |= tolerance << 240
    word |= tag << 256
    word |= int(last) << 261
    return word


def random_point(rng, span):
    return (rng.randint(-span, span), rng.randint(-span, span))


def segments(rng, count):
    """Random segments in input units, as (op, points)."""
    out = []
    for _ in range(count):
        kind = rng.random()
        if kind < 0.35:
            radius = rng.uniform(60, 400)
            centre = (rng.uniform(-1500, 1500), rng.uniform(-1500, 1500))
            out.append(('cubic', shapes.arc(centre[0], centre[1], radius, rng.uniform(0, 2 * math.pi))))
        elif kind < 0.50:
            ops = shapes.needle(rng.uniform(-1000, 1000), rng.uniform(-1000, 1000),
                                rng.uniform(0, 2 * math.pi), rng.uniform(40, 200), rng.uniform(2, 8))
            out.append(ops[rng.randrange(len(ops))])
        elif kind < 0.65:
            out.append(('cubic', [random_point(rng, 6000) for _ in range(4)]))
        elif kind < 0.78:
            out.append(('quad', [random_point(rng, 6000) for _ in range(3)] + [(0, 0)]))
        elif kind < 0.86:
            # Straight tick, collinear control points
            start = random_point(rng, 20000)
            step = (rng.randint(-200, 200), rng.randint(-200, 200))
            points = [(start[0] + k * step[0], start[1] + k * step[1]) for k in range(4)]
            out.append((rng.choice(['quad', 'cubic']), points))
        elif kind < 0.90:
            # Cusp and retracted handles
            scale = rng.randint(1, 200)
            base = random_point(rng, 10000)
            shape = rng.choice([[(0, 0), (3, 3), (0, 3), (3, 0)], [(0, 0), (0, 0), (5, 2), (9, 7)],
                                [(0, 0), (0, 0), (6, 6), (6, 6)], [(0, 0), (4, 0), (4, 0), (4, 4)]])
            out.append(('cubic', [(base[0] + scale * x, base[1] + scale * y) for x, y in shape]))
        elif kind < 0.96:
            # Long cubic with nearly parallel end tangents across its chord, kept whole, so that the
            # tangent intersection lies beyond the control-point limit
            run = rng.randint(8000, 30000)
            handle = rng.randint(2000, 8000)
            tilt = int(handle * rng.uniform(0.07, 0.3))
            base = (rng.randint(-30000, 30000 - run), rng.randint(-20000, 20000))
            points = [(base[0], base[1]), (base[0], base[1] + handle),
                      (base[0] + run - tilt, base[1] - handle), (base[0] + run, base[1])]
            if rng.random() < 0.5:
                points = [(y, x) for x, y in points]
            out.append(('whole', points))
        else:
            # Near the edge of the range, so that offsets saturate
            edge = rng.choice([-32768, 32767])
            points = [(max(-32768, min(32767, edge + rng.randint(-800, 800))), rng.randint(-30000, 30000))
                      for _ in range(4)]
            out.append(('cubic', points))
    return out


def split_pieces(op, points):
    """Pieces as curve analysis makes them, or one whole cubic with its end normals."""
    if op != 'whole':
        return arith.pieces(op, points)
    curve = [arith.to_loop(p) for p in points]
    return [(curve, arith.normal(*arith.start_direction(curve)), arith.normal(*arith.end_direction(curve)))]


def check_tables(rtl):
    """The seed tables in the RTL against the model."""
    text = open(os.path.join(rtl, 'fit_rsqrt_table.sv')).read()
    entries = {int(i): (int(s), int(q)) for i, s, q in
               re.findall(r"8'd(\d+): entry = \{17'd(\d+), 22'd(\d+)\};", text)}
    for code, length in enumerate((29, 30, 31)):
        for m in range(64, 128):
            seed = arith.RSQRT_TABLE[(length & 1, m)] >> (1 if length == 31 else 0)
            if entries.get((code << 6) | (m - 64)) != (seed, (seed * seed) >> 12):
                raise SystemExit('fit_rsqrt_table differs from the model at code %d, m %d' % (code, m))
    text = open(os.path.join(rtl, 'fit_recip_table.sv')).read()
    entries = {int(i): int(s) for i, s in re.findall(r"6'd(\d+): seed = 20'd(\d+);", text)}
    if [entries.get(j) for j in range(64)] != arith.RECIP_TABLE:
        raise SystemExit('fit_recip_table differs from the model')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--out', required=True)
    parser.add_argument('--paths', type=int, default=60)
    parser.add_argument('--seed', type=int, default=1)
    args = parser.parse_args()

    check_tables(os.path.join(ROOT, 'rtl'))
    print('seed tables match the model')

    rng = random.Random(args.seed)
    piece_lines = []
    word_lines = []
    path_lines = []
    tests = 0
    limit_accepts = 0
    for path in range(args.paths):
        tag = path % 32
        half_width = rng.choice([shapes.px(rng.uniform(1, 6)), rng.randint(0, 65535), 0, 768])
        tolerance = rng.choice([16, 16, 16, 32, rng.randint(1, 300)])
        # A few paths at zero tolerance run every sub-curve to the depth limit
        if path in (3, 40):
            tolerance = 0
        path_pieces = []
        for op, points in segments(rng, rng.randint(1, 4)):
            path_pieces.extend(split_pieces(op, points))
        path_words = 0
        for index, (curve, n0, n3) in enumerate(path_pieces):
            emitted, piece_tests, at_limit = arith.run_piece(curve, n0, n3, half_width, tolerance)
            tests += piece_tests
            limit_accepts += at_limit
            last = index == len(path_pieces) - 1
            word = pack_piece(curve, n0, n3, half_width, tolerance, tag, last)
            head = (path << 304) | (len(emitted) << 288) | (len(word_lines) << 264)
            piece_lines.append('%080x' % (head | word))
            for quads in emitted:
                word_lines.append('%048x' % (words.output_word(quads, 0, False) & QUADS_MASK))
            path_words += len(emitted)
        path_lines.append('%06x' % path_words)

    os.makedirs(args.out, exist_ok=True)
    for name, lines in (('pieces.hex', piece_lines), ('words.hex', word_lines), ('paths.hex', path_lines)):
        with open(os.path.join(args.out, name), 'w') as f:
            f.write('\n'.join(lines) + '\n')
    with open(os.path.join(args.out, 'totals.hex'), 'w') as f:
        f.write('%08x\n%08x\n%08x\n%08x\n' % (len(piece_lines), len(word_lines), len(path_lines), tests))
    print('%d paths, %d pieces, %d words, %d tests, %d accepted at the depth limit'
          % (len(path_lines), len(piece_lines), len(word_lines), tests, limit_accepts))


if __name__ == '__main__':
    main()
