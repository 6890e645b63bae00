"""Generated cases"""

import json
from pathlib import Path

import pytest

from stroker_model.cases import (B_CASES, CASES, COMMAND, COMMAND_B, build, file_name, stepping_cases,
                                  write_case)
from stroker_model.stream import run_stream

ROOT = Path(__file__).resolve().parents[2]
CASE_DIR = ROOT / 'tests' / 'cases'
SUFFIXES = ('in', 'exp', 'piece', 'meta')
ALL = [(name, stepping) for stepping in 'AB' for name in stepping_cases(stepping)]


def values(path, command):
    lines = path.read_text().splitlines()
    assert lines[0] == f'// {command}'
    return [int(line, 16) for line in lines[1:]]


def function(name, stepping):
    return stepping_cases(stepping)[name]


def command(stepping):
    return COMMAND_B if stepping == 'B' else COMMAND


@pytest.mark.parametrize('name,stepping', ALL)
def test_case_regenerates_identically(name, stepping, tmp_path):
    stem = file_name(name, stepping)
    write_case(stem, build(function(name, stepping)), tmp_path, stepping, command(stepping))
    for suffix in SUFFIXES:
        expected = CASE_DIR / f'{stem}.{suffix}.hex'
        assert (tmp_path / f'{stem}.{suffix}.hex').read_bytes() == expected.read_bytes(), expected.name


@pytest.mark.parametrize('name,stepping', ALL)
def test_case_files_agree(name, stepping):
    header = command(stepping)
    stem = file_name(name, stepping)
    words, expected, pieces, paths, tests = values(CASE_DIR / f'{stem}.meta.hex', header)
    intake = values(CASE_DIR / f'{stem}.in.hex', header)
    output = values(CASE_DIR / f'{stem}.exp.hex', header)
    piece_lines = values(CASE_DIR / f'{stem}.piece.hex', header)
    print(f'{stem}: {words} intake words, {expected} output words, {pieces} pieces, {paths} paths, {tests} tests')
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
        assert stream.overflow == (name == 'overflow')
        assert stream.tests <= 3000


def test_every_case_file_has_a_generator():
    assert not set(B_CASES) & set(CASES)
    stems = {file_name(name, stepping) for name, stepping in ALL}
    for path in sorted(CASE_DIR.glob('*.hex')):
        stem, suffix, _ = path.name.rsplit('.', 2)
        assert stem in stems and suffix in SUFFIXES, path.name


def test_flag_run_cases_agree_with_the_model():
    bench = json.loads((ROOT / 'design_b.json').read_text())['bench']
    line, = [line for line in bench['plusargs'] if '+test=flag' in line]
    plusargs = dict(arg[1:].split('=', 1) for arg in line.split())
    cases = stepping_cases('B')

    # Check that every quiet case leaves the flag clear and splits a piece to the depth limit
    for name in plusargs['quiet'].split(','):
        stream = run_stream(build(cases[name]).words, 'B')
        print(f'quiet {name}: {stream.tests} tests, {stream.limit} at the depth limit, overflow {stream.overflow}')
        assert not stream.overflow, name
        assert any(p.tests == 511 for p in stream.pieces), name

    # Check the path that overflows and the path that overflows once
    for case_key, path_key, once in (('flag_case', 'flag_path', False), ('once_case', 'once_path', True)):
        stream = run_stream(build(cases[plusargs[case_key]]).words, 'B')
        pieces = [p for p in stream.pieces if p.path == int(plusargs[path_key])]
        limit = sum(p.limit for p in pieces)
        print(f'{plusargs[case_key]} path {plusargs[path_key]}: {limit} at the depth limit')
        assert any(p.overflow for p in pieces)
        assert limit == 1 or not once
