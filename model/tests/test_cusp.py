"""Cusps and retracted handles"""

import math

from stroker_model import exact
from stroker_model.cases import CASES, build
from stroker_model.stream import run_stream


def unit(n):
    return abs(math.hypot(*n) - 16384) <= 2 and max(abs(n[0]), abs(n[1])) <= 16384


def test_normals_point_to_opposite_sides():
    case = build(CASES['cusp'])
    stream = run_stream(case.words)
    cusps = [p for p in stream.pieces if case.labels[p.path].startswith('cusp')]
    assert len(cusps) == 20
    for first, second in zip(cusps[0::2], cusps[1::2]):
        assert first.path == second.path
        assert first.span[1] == second.span[0] == 0.5
        assert unit(first.n3) and unit(second.n0)
        dot = first.n3[0] * second.n0[0] + first.n3[1] * second.n0[1]
        print(f'{case.labels[first.path]:20s} {first.n3} {second.n0} dot {dot / 2 ** 28:+.4f}')
        assert dot < -0.999 * 2 ** 28


def close(n, d):
    length = math.hypot(*d)
    return abs(n[0] + d[1] / length * 16384) <= 2 and abs(n[1] - d[0] / length * 16384) <= 2


def test_retracted_handles_take_the_next_difference():
    case = build(CASES['cusp'])
    stream = run_stream(case.words)
    for piece in stream.pieces:
        label = case.labels[piece.path]
        if not label.startswith('retracted'):
            continue
        points = piece.points[:3] if piece.op == 'quad' else piece.points
        start = next(q for q in points[1:] if q != points[0])
        end = next(q for q in reversed(points[:-1]) if q != points[-1])
        print(f'{label:20s} n0 {piece.n0} n3 {piece.n3} tests {piece.tests}')
        assert close(piece.n0, (start[0] - points[0][0], start[1] - points[0][1]))
        assert close(piece.n3, (points[-1][0] - end[0], points[-1][1] - end[1]))
        assert unit(piece.n0) and unit(piece.n3)


def test_cusp_quads_within_tolerance():
    case = build(CASES['cusp'])
    report = exact.compare(run_stream(case.words).pieces)
    print(f'worst {report.worst:.4f} px over {len(report.leaves)} quads')
    assert not report.over
    assert not report.limit
