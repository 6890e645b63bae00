"""B stepping"""

from stroker_model import arith, sweep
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


def test_straight_sweep_sets_no_overflow():
    cases = list(sweep.grid())
    results = sweep.sweep(cases)
    for line in sweep.summary(results):
        print(line)
    worst = max(results, key=lambda r: r.error)
    print('worst: ' + sweep.describe(worst))
    assert len(results) > 8000
    assert {r.shape for r in results} == set(sweep.SHAPES)
    assert not [sweep.describe(r) for r in results if r.limit]
    assert worst.error <= px(sweep.TOLERANCE)


def test_sweep_sees_the_computed_normal():
    tick = arith.pieces('cubic', [(23962, 18475), (23935, 18502), (23909, 18528), (23882, 18555)])
    (c, n0, n3), = tick
    plain = sweep.walk(c, n0, n3, 512, 16, sweep.computed_normal)
    fixed = sweep.walk(c, n0, n3, 512, 16, arith.midpoint_normal_b)
    print(f'45-degree tick: computed normal {plain[1]} failures at the limit, the B rule {fixed[1]}')
    assert plain[1] > 0
    assert fixed[1] == 0
    assert arith.run_piece_b(c, n0, n3, 512, 16)[2] == 0

    results = sweep.sweep([('cubic', (7, 5), 1536, 35.5, 1.6), ('uneven 1/8 3/4', (2, 1), 1536, 26.6, 1.0)],
                          plain=True, processes=1)
    assert all(r.limit for r in results)


def test_midpoint_normal_keeps_n0_on_a_line_only():
    # Depth-8 piece of a 45-degree line, a few LSB long
    n0 = arith.normal(1, 1)
    line = [(1000, 1000), (1002, 1001), (1003, 1003), (1005, 1005)]
    assert arith.normal(*arith.midpoint_direction(line)) != n0
    assert arith.midpoint_normal_b(line, n0, n0) == n0

    # A loop whose end tangents are parallel: its middle runs backwards
    loop = [(0, 0), (4000, 2), (-100, 0), (3900, -2)]
    a, b = arith.normal(4000, 2), arith.normal(4000, -2)
    assert abs(arith.sine(a, b)) < arith.SIN_SPLIT
    assert arith.midpoint_normal_b(loop, a, b) == arith.normal(*arith.midpoint_direction(loop))

    # Long enough that the computed normal is the better estimate
    bow = [(0, 0), (20000, 150), (40000, 150), (60000, 0)]
    a, b = arith.normal(20000, 150), arith.normal(20000, -150)
    assert abs(arith.sine(a, b)) < arith.SIN_SPLIT
    assert arith.midpoint_normal_b(bow, a, b) == arith.normal(*arith.midpoint_direction(bow))

    # Opposite normals (a hairpin) never take N0
    hairpin = [(0, 0), (40, 0), (40, 6), (0, 6)]
    assert arith.midpoint_normal_b(hairpin, (0, 16384), (0, -16384)) == arith.normal(0, 12)
