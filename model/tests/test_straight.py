"""Straight and near-straight segments"""

from stroker_model import exact
from stroker_model.cases import CASES, build
from stroker_model.stream import run_stream


def test_ticks_take_one_test_and_one_quad():
    case = build(CASES['ticks'])
    stream = run_stream(case.words)
    assert len(stream.pieces) == stream.paths == 33
    for piece in stream.pieces:
        print(f'{case.labels[piece.path]:16s} {piece.op:6s} tests {piece.tests} quads {len(piece.words)}')
        assert piece.tests == 1
        assert len(piece.words) == 1


def test_near_straight_quadratic():
    case = build(CASES['nearstraight'])
    stream = run_stream(case.words)
    piece = stream.pieces[0]
    assert case.labels[piece.path] == 'review example'
    assert piece.tests == 1
    assert len(piece.words) == 1

    # Hold each side's quad and its control point to the exact offset
    leaf, = exact.compare_piece(piece)
    print(f'exact error {leaf.error:.4f} px')
    assert leaf.error <= piece.tolerance / 256
    segment = exact.Segment(piece.op, piece.points)
    for sign, quad in zip((1, -1), piece.quads[0]):
        control = (quad[1][0] / 256, quad[1][1] / 256)
        offsets = [segment.offset(k / 64, sign * piece.half_width / 256, 1.0) for k in range(65)]
        nearest = min(((x - control[0]) ** 2 + (y - control[1]) ** 2) ** 0.5 for x, y in offsets)
        print(f'side {sign:+d}: control point {nearest:.4f} px from the offset')
        assert nearest <= piece.tolerance / 256


def test_near_straight_shapes_within_tolerance():
    case = build(CASES['nearstraight'])
    report = exact.compare(run_stream(case.words).pieces)
    print(f'worst {report.worst:.4f} px, {len(report.over)} quads over the tolerance')

    # Allow one loop LSB, because the loop tests the error at the midpoint only and its
    # endpoints are rounded to 1/256 px
    assert all(leaf.error <= (leaf.piece.tolerance + 1) / 256 for leaf in report.over)
    assert not report.limit
