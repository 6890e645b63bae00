"""Generated cases"""

from pathlib import Path

import pytest

from stroker_model.cases import CASES, COMMAND, build, write_case

CASE_DIR = Path(__file__).resolve().parents[2] / 'tests' / 'cases'
SUFFIXES = ('in', 'exp', 'piece', 'meta')


def values(path):
    lines = path.read_text().splitlines()
    assert lines[0] == f'// {COMMAND}'
    return [int(line, 16) for line in lines[1:]]


@pytest.mark.parametrize('name', list(CASES))
def test_case_regenerates_identically(name, tmp_path):
    write_case(name, build(CASES[name]), tmp_path)
    for suffix in SUFFIXES:
        expected = CASE_DIR / f'{name}.{suffix}.hex'
        assert (tmp_path / f'{name}.{suffix}.hex').read_bytes() == expected.read_bytes(), expected.name


@pytest.mark.parametrize('name', list(CASES))
def test_case_files_agree(name):
    words, expected, pieces, paths, tests = values(CASE_DIR / f'{name}.meta.hex')
    intake = values(CASE_DIR / f'{name}.in.hex')
    output = values(CASE_DIR / f'{name}.exp.hex')
    piece_lines = values(CASE_DIR / f'{name}.piece.hex')
    print(f'{name}: {words} intake words, {expected} output words, {pieces} pieces, {paths} paths, {tests} tests')
    assert len(intake) == words
    assert len(output) == expected
    assert len(piece_lines) == pieces
    assert sum(v & 0xFFFF for v in piece_lines) == expected
    assert sum(v >> 32 for v in piece_lines) == tests
    assert len({(v >> 16) & 0xFFFF for v in piece_lines}) == paths
    assert all(w >> 160 == 0 for w in intake)
    assert all(w >> 208 == 0 for w in output)
