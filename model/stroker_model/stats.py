"""Workload statistics"""

import argparse

from .cases import CASES, build
from .stream import run_stream

ANALYSIS_CYCLES = {'cubic': 16, 'quad': 8}
LOOP_STAGES = 28
DECIDE_STAGE = 22
QUEUE_DEPTH = 8
TAGS = 32


def segments_by_kind(stream):
    kinds = {}
    for piece in stream.pieces:
        kinds[piece.segment] = piece.op
    return kinds


def schedule(stream, contexts=LOOP_STAGES):
    """Cycle estimate of the loop fed by curve analysis at its budgets.

    Output back-pressure is left out. Returns the tests, the cycles from the first issue to
    the last decision, and the issue cycles that found the slot and the piece queue empty,
    in all and after the last piece was taken.
    """
    curves = []
    for piece in stream.pieces:
        if not curves or curves[-1][0] != piece.segment:
            curves.append((piece.segment, piece.op, piece.path, []))
        curves[-1][3].append(piece)
    last_curve = {}
    for index, (_, _, path, _) in enumerate(curves):
        last_curve[path] = index

    queue = []
    pending = []
    busy = 0
    next_curve = 0
    open_pieces = {}
    path_done = {}
    analysed = set()
    slots = [None] * contexts
    first_issue = None
    last_decision = 0
    empty = 0
    tail = 0
    tests = 0
    cycle = 0
    while next_curve < len(curves) or pending or queue or any(slots):

        # Finish a curve in analysis and queue its pieces
        if busy:
            busy -= 1
        if not busy and pending and len(queue) + len(pending) <= QUEUE_DEPTH:
            queue += pending
            pending = []

        # Start the next curve once its path tag is free
        if not busy and not pending and next_curve < len(curves):
            _, op, path, pieces = curves[next_curve]
            starts_path = next_curve == 0 or curves[next_curve - 1][2] != path
            held = path - TAGS
            if not starts_path or held < 0 or path_done.get(held) is not None:
                busy = ANALYSIS_CYCLES[op]
                pending = [[p, p.tests] for p in pieces]
                open_pieces[path] = open_pieces.get(path, 0) + len(pieces)
                if last_curve[path] == next_curve:
                    analysed.add(path)
                next_curve += 1

        # Serve this cycle's issue slot
        slot = cycle % LOOP_STAGES
        if slot < contexts:
            entry = slots[slot]
            if entry is not None:
                entry[1] -= 1
                last_decision = cycle - LOOP_STAGES + DECIDE_STAGE
                if entry[1] == 0:
                    path = entry[0].path
                    open_pieces[path] -= 1
                    if open_pieces[path] == 0 and path in analysed:
                        path_done[path] = last_decision
                    entry = slots[slot] = None
            if entry is None and queue:
                entry = slots[slot] = queue.pop(0)
            if entry is not None:
                tests += 1
                if first_issue is None:
                    first_issue = cycle
            elif first_issue is not None:
                empty += 1
                if next_curve == len(curves) and not pending:
                    tail += 1
        cycle += 1
    return {'tests': tests, 'cycles': last_decision - first_issue, 'empty': empty, 'tail': tail}


def main():
    parser = argparse.ArgumentParser(description='Print the statistics of a case.')
    parser.add_argument('case', nargs='?', default='workload')
    parser.add_argument('--stepping', default='A', choices='AB')
    args = parser.parse_args()

    case = build(CASES[args.case])
    stream = run_stream(case.words, args.stepping)
    kinds = segments_by_kind(stream)

    # Count curves, pieces and tests by kind
    rows = []
    for kind in ('cubic', 'quad'):
        pieces = [p for p in stream.pieces if p.op == kind]
        curves = sum(1 for k in kinds.values() if k == kind)
        tests = sum(p.tests for p in pieces)
        rows.append((kind, curves, len(pieces), tests))
    curves = len(kinds)
    tests = stream.tests

    print(f'case {args.case}, stepping {args.stepping}')
    print(f'intake words {stream.intake_words}, paths {stream.paths}, curves {curves}, '
          f'pieces {len(stream.pieces)}, tests {tests}, quads {len(stream.words)}, '
          f'quads at the depth limit {stream.limit}')
    print()
    print(f'{"kind":8s} {"curves":>7s} {"pieces":>7s} {"tests":>7s} {"tests/curve":>12s} {"tests/piece":>12s}')
    for kind, count, pieces, kind_tests in rows:
        if count:
            print(f'{kind:8s} {count:7d} {pieces:7d} {kind_tests:7d} '
                  f'{kind_tests / count:12.2f} {kind_tests / pieces:12.2f}')
    print(f'{"all":8s} {curves:7d} {len(stream.pieces):7d} {tests:7d} '
          f'{tests / curves:12.2f} {tests / len(stream.pieces):12.2f}')

    # Break the tests down by element
    print()
    print(f'{"element":16s} {"paths":>6s} {"curves":>7s} {"tests":>7s} {"tests/curve":>12s}')
    elements = {}
    for piece in stream.pieces:
        entry = elements.setdefault(case.labels[piece.path], [set(), set(), 0])
        entry[0].add(piece.path)
        entry[1].add(piece.segment)
        entry[2] += piece.tests
    for label, (paths, segments, label_tests) in elements.items():
        print(f'{label:16s} {len(paths):6d} {len(segments):7d} {label_tests:7d} {label_tests / len(segments):12.2f}')

    # Compare the analysis budget with the loop at one test a cycle
    analysis = sum(ANALYSIS_CYCLES[k] for k in kinds.values())
    print()
    print(f'curves per test (curves per loop cycle at one test a cycle): {curves / tests:.4f}')
    print(f'analysis cycles at 16 a cubic and 8 a quadratic: {analysis}, '
          f'{analysis / tests:.3f} a test')
    print(f'loop rate that curve analysis can feed: {min(1.0, tests / analysis):.3f} tests a cycle')

    # Estimate the loop schedule
    print()
    print('schedule estimate without output back-pressure')
    print(f'{"contexts":>8s} {"tests":>7s} {"cycles":>7s} {"tests/cycle":>12s} {"scaled":>8s} '
          f'{"empty":>6s} {"tail":>6s}')
    for contexts in (24, 26, 28):
        run = schedule(stream, contexts)
        rate = run['tests'] / run['cycles']
        print(f'{contexts:8d} {run["tests"]:7d} {run["cycles"]:7d} {rate:12.3f} '
              f'{rate * LOOP_STAGES / contexts:8.3f} {run["empty"]:6d} {run["tail"]:6d}')


if __name__ == '__main__':
    main()
