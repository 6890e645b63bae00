"""Stream model"""

from stroker_model import arith
from stroker_model.cases import CASES, build
from stroker_model.shapes import px, units
from stroker_model.stream import run_stream
from stroker_model.words import decode_intake, decode_output, parameters_word, segment_word


def test_intake_word_round_trip():
    points = [(-32768, 32767), (1, -1), (100, -200), (-5, 7)]
    op, last, decoded, _, _ = decode_intake(segment_word(1, points, True))
    assert (op, last, decoded) == (1, True, points)
    _, _, _, half_width, tolerance = decode_intake(parameters_word(0xFFFF, 0x1234))
    assert (half_width, tolerance) == (0xFFFF, 0x1234)


def test_tags_wrap_modulo_32():
    case = build(CASES['tagwrap'])
    stream = run_stream(case.words)
    assert stream.paths == 41
    for piece in stream.pieces:
        assert piece.tag == piece.path % 32
        for word in piece.words:
            assert decode_output(word)['tag'] == piece.path % 32
    assert stream.pieces[0].limit > 0
    assert [p.tag for p in stream.pieces[31:35]] == [31, 0, 1, 2]


def test_piece_end_on_the_last_word_only():
    stream = run_stream(build(CASES['mixed']).words)
    for piece in stream.pieces:
        flags = [decode_output(w)['piece_end'] for w in piece.words]
        assert flags == [False] * (len(flags) - 1) + [True]
        assert all(not decode_output(w)['path_end'] and decode_output(w)['context'] == 0
                   for w in piece.words)


def test_output_word_matches_the_loop():
    stream = run_stream(build(CASES['precision']).words)
    for piece in stream.pieces[:6]:
        for quads, word in zip(piece.quads, piece.words):
            fields = decode_output(word)
            for side, quad in zip(('left', 'right'), quads):
                assert fields[side] == [tuple(arith.out_coord(v) for v in p) for p in quad]


def test_no_operation_words_are_dropped():
    tick = segment_word(0, [units(10, 10), units(20, 10), units(30, 10)], True)
    words = [parameters_word(px(2), px(1 / 16)), tick]
    plain = run_stream(words)
    for op in range(3, 8):
        padded = run_stream([words[0], (op << 157) | 0x1234, tick, (op << 157) | (1 << 156)])
        assert padded.words == plain.words
        assert padded.paths == 1


def test_parameters_in_mid_path():
    first = segment_word(0, [units(10, 10), units(20, 10), units(30, 10)], False)
    second = segment_word(0, [units(30, 10), units(40, 10), units(50, 10)], True)
    stream = run_stream([parameters_word(px(2), px(1 / 16)), first,
                         parameters_word(px(5), px(1 / 8)), second])
    assert stream.paths == 1
    assert [(p.half_width, p.tolerance) for p in stream.pieces] == [(512, 16), (1280, 32)]
    assert decode_output(stream.pieces[1].words[0])['left'][0] == (units(30, 15))


def test_segment_without_open_path_opens_one():
    tick = segment_word(0, [units(10, 10), units(20, 10), units(30, 10)], False)
    stream = run_stream([tick, tick, segment_word(0, [units(0, 0), units(1, 0), units(2, 0)], True), tick])
    assert [p.path for p in stream.pieces] == [0, 0, 0, 1]
    assert stream.pieces[0].half_width == 0


def test_workload_size():
    stream = run_stream(build(CASES['workload']).words)
    print(f'workload: {stream.tests} tests, {len(stream.pieces)} pieces')
    assert 20000 <= stream.tests <= 21000
    assert stream.limit == 0
