"""Loop precision against exact arithmetic"""

from stroker_model import arith, exact
from stroker_model.cases import CASES, build
from stroker_model.stream import run_stream


def test_precision_shapes():
    case = build(CASES['precision'])
    stream = run_stream(case.words)
    report = exact.compare(stream.pieces)
    worst = {}
    for leaf in report.leaves:
        label = case.labels[leaf.piece.path]
        worst[label] = max(worst.get(label, 0.0), leaf.error)
    for label, error in worst.items():
        print(f'{label:20s} worst {error:.4f} px')
    assert len(worst) == 10
    assert not report.over
    assert not report.limit
    assert stream.limit == 0
    assert max(leaf.depth for leaf in report.leaves) < arith.DEPTH_LIMIT


def test_exact_comparison_sees_a_moved_quad():
    piece = run_stream(build(CASES['precision']).words).pieces[0]
    leaf = exact.compare_piece(piece)[0]
    segment = exact.Segment(piece.op, piece.points)
    quad = [(x / 256 + 0.25, y / 256 + 0.25) for x, y in piece.quads[0][0]]
    moved = exact.quad_distance(segment, quad, *leaf.span, piece.half_width / 256)
    print(f'first quad {leaf.error:.4f} px, moved by 0.25 px in x and y {moved:.4f} px')
    assert leaf.error < 0.05
    assert moved > 0.2
