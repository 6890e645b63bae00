"""Generated cases"""

from pathlib import Path

import pytest

from stroker_model.cases import B_CASES, CASES, COMMAND, COMMAND_B, build, write_case
from stroker_model.stream import run_stream

CASE_DIR = Path(__file__).resolve().parents[2] / 'tests' / 'cases'
SUFFIXES = ('in', 'exp', 'piece', 'meta')
ALL = [(name, 'A') for name in CASES] + [(name, 'B') for name in B_CASES]


def values(path, command):
    lines = path.read_text().splitlines()
    assert lines[0] == f'// {command}'
    return [int(line, 16) for line in lines[1:]]


def function(name, stepping):
    return (B_CASES if stepping == 'B' else CASES)[name]


def command(stepping):
    return COMMAND_B if stepping == 'B' else COMMAND


@pytest.mark.parametrize('name,stepping', ALL)
def test_case_regenerates_identically(name, stepping, tmp_path):
    write_case(name, build(function(name, stepping)), tmp_path, stepping, command(stepping))
    for suffix in SUFFIXES:
        expected = CASE_DIR / f'{name}.{suffix}.hex'
        assert (tmp_path / f'{name}.{suffix}.hex').read_bytes() == expected.read_bytes(), expected.name


@pytest.mark.parametrize('name,stepping', ALL)
def test_case_files_agree(name, stepping):
    header = command(stepping)
    words, expected, pieces, paths, tests = values(CASE_DIR / f'{name}.meta.hex', header)
    intake = values(CASE_DIR / f'{name}.in.hex', header)
    output = values(CASE_DIR / f'{name}.exp.hex', header)
    piece_lines = values(CASE_DIR / f'{name}.piece.hex', header)
    print(f'{name}: {words} intake words, {expected} output words, {pieces} pieces, {paths} paths, {tests} tests')
    assert len(intake) == words
    assert len(output) == expected
    assert len(piece_lines) == pieces
    assert sum(v & 0xFFFF for v in piece_lines) == expected
    assert sum(v >> 32 for v in piece_lines) == tests
    assert len({(v >> 16) & 0xFFFF for v in piece_lines}) == paths
    assert all(w >> 160 == 0 for w in intake)
    assert all(w >> 208 == 0 for w in output)


def test_b_cases_set_the_flag_only_where_meant():
    for name in B_CASES:
        stream = run_stream(build(B_CASES[name]).words, 'B')
        print(f'{name}: {stream.tests} tests, {stream.limit} at the depth limit, overflow {stream.overflow}')
        assert stream.overflow == (name == 'b_overflow')
        assert stream.tests <= 3000
