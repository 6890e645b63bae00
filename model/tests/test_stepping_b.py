"""B stepping"""

from stroker_model import arith
from stroker_model.cases import CASES, build, near_parallel
from stroker_model.shapes import px, units
from stroker_model.stream import run_stream
from stroker_model.words import parameters_word, segment_word


def one_path(op, points, half_width, tolerance):
    return [parameters_word(px(half_width), px(tolerance)), segment_word(op, points, True)]


def test_straight_segment_sets_no_overflow():
    words = one_path(0, [units(100, 100), units(200, 100), units(300, 100)], 2, 1 / 16)
    a = run_stream(words, 'A')
    b = run_stream(words, 'B')
    print(f'A: {a.tests} tests, B: {b.tests} tests, {len(b.words)} lines, overflow {b.overflow}')
    assert a.tests == 1
    assert b.tests == 511
    assert len(b.words) == 256
    assert not b.overflow
    for quads in b.pieces[0].quads:
        assert all(ctl == start for start, ctl, end in quads)


def test_near_parallel_split_and_line_at_the_limit():
    words = one_path(1, near_parallel(0.75), 2, 1 / 16)
    a = run_stream(words, 'A').pieces[0]
    b = run_stream(words, 'B').pieces[0]
    assert abs(arith.sine(a.n0, a.n3)) < arith.SIN_SPLIT
    print(f'A: {a.tests} tests, B: {b.tests} tests')
    assert a.tests < 511
    assert b.tests == 511
    assert not b.overflow
    for quads in b.quads:
        assert all(ctl == start for start, ctl, end in quads)


def test_split_threshold():
    below = one_path(1, near_parallel(0.75), 2, 1)
    at = one_path(1, near_parallel(1.0), 2, 1)
    for words, sine in ((below, 192), (at, arith.SIN_SPLIT)):
        piece = run_stream(words).pieces[0]
        assert arith.sine(piece.n0, piece.n3) == sine
    assert run_stream(below, 'A').tests == run_stream(at, 'A').tests == 1
    assert run_stream(below, 'B').tests == 511
    assert run_stream(at, 'B').words == run_stream(at, 'A').words


def test_overflow_at_the_limit_out_of_tolerance():
    words = one_path(1, near_parallel(0.75), 2, 0)
    b = run_stream(words, 'B')
    assert b.limit > 0
    assert b.overflow
    assert not run_stream(words, 'A').overflow


def test_curved_stream_unchanged():
    words = build(CASES['arcs']).words
    a = run_stream(words, 'A')
    b = run_stream(words, 'B')
    assert b.words == a.words
    assert not b.overflow
