"""C stepping: schedules that spread a piece's dependent tests over contexts"""

import argparse

from . import arith
from .cases import CASES, build
from .stats import ANALYSIS_CYCLES, DECIDE_STAGE, LOOP_STAGES, QUEUE_DEPTH, TAGS
from .stream import run_stream


def tree_b(c, n0, n3, h, tol, depth=0):
    """Decision tree of one sub-curve in the B stepping.

    A node is (quads, parallel, left, right) for a split and (quads, parallel, None, None) for an
    accept. Its leaves in depth-first order are the piece's words, as run_piece_b emits them.
    """
    passed, quads, left, right, nm, parallel = arith.fit_test_b(c, n0, n3, h, tol)
    if depth == arith.DEPTH_LIMIT or (passed and not parallel):
        return (quads, parallel, None, None)
    return (quads, parallel,
            tree_b(left, n0, nm, h, tol, depth + 1),
            tree_b(right, nm, n3, h, tol, depth + 1))


def leaves(node):
    """Accepted nodes of a tree in depth-first order."""
    out = []
    stack = [node]
    while stack:
        item = stack.pop()
        if item[2] is None:
            out.append(item)
        else:
            stack.append(item[3])
            stack.append(item[2])
    return out


def count_tests(node):
    if node[2] is None:
        return 1
    return 1 + count_tests(node[2]) + count_tests(node[3])


def piece_trees(stream):
    """One decision tree for each piece of a B stream, checked against the piece's words."""
    trees = []
    for piece in stream.pieces:
        root = tree_b(piece.curve, piece.n0, piece.n3, piece.half_width, piece.tolerance)
        assert [q[0] for q in leaves(root)] == piece.quads
        assert count_tests(root) == piece.tests
        trees.append(root)
    return trees


def cut_parts(root, levels):
    """Subtrees at depth `levels` when every node above them splits as near-parallel, else None."""
    parts = [root]
    for _ in range(levels):
        next_parts = []
        for node in parts:
            if node[2] is None or not node[1]:
                return None
            next_parts += [node[2], node[3]]
        parts = next_parts
    return parts


def schedule(stream, trees, contexts, handoff_slots=0, handoff_parallel=False, cut_levels=0, cut_cycles=1):
    """Cycle schedule of the loop fed by curve analysis at its budgets.

    handoff_slots > 0: a split's right half goes into a hand-off buffer of that many entries
    while it has room, and a free context takes the oldest entry ahead of the piece queue.
    With handoff_parallel only the splits of near-parallel sub-curves hand off.
    Otherwise it is pushed onto the context's own stack, as in A and B.

    cut_levels > 0: curve analysis cuts a piece whose top cut_levels levels all split as
    near-parallel into 2^cut_levels parts, at cut_cycles a part on top of its budget. The
    parts are issued as pieces at that depth.

    Output back-pressure is left out. Returns tests, cycles from the first issue to the last
    decision, empty issue cycles, the tests and cycles of every context run, and the largest
    hand-off occupancy.
    """
    curves = []
    for piece, root in zip(stream.pieces, trees):
        if not curves or curves[-1][0] != piece.segment:
            curves.append((piece.segment, piece.op, piece.path, []))
        parts = cut_parts(root, cut_levels) if cut_levels else None
        curves[-1][3].append(parts if parts is not None else [root])
    last_curve = {}
    for index, (_, _, path, _) in enumerate(curves):
        last_curve[path] = index

    queue = []
    pending = []
    busy = 0
    next_curve = 0
    open_runs = {}
    path_done = {}
    analysed = set()
    handoff = []
    handoff_peak = 0

    # Per context: node in flight, its path, issue cycle, the next node, the stack
    inflight = [None] * contexts
    upcoming = [None] * contexts
    stacks = [[] for _ in range(contexts)]
    first_issue = None
    last_decision = 0
    empty_cycles = []
    tests = 0
    cut_pieces = 0
    cycle = 0
    while (next_curve < len(curves) or pending or queue or handoff or any(inflight)
           or any(upcoming)):

        # Finish a curve in analysis and queue its pieces
        if busy:
            busy -= 1
        if not busy and pending and len(queue) < QUEUE_DEPTH:
            queue.append(pending.pop(0))
            if pending:
                busy = 1

        # Start the next curve once its path tag is free
        if not busy and not pending and next_curve < len(curves):
            _, op, path, piece_parts = curves[next_curve]
            starts_path = next_curve == 0 or curves[next_curve - 1][2] != path
            held = path - TAGS
            if not starts_path or held < 0 or path_done.get(held) is not None:
                busy = ANALYSIS_CYCLES[op]
                for parts in piece_parts:
                    if len(parts) > 1:
                        busy += cut_cycles * len(parts)
                        cut_pieces += 1
                pending = [(node, path) for parts in piece_parts for node in parts]
                open_runs[path] = open_runs.get(path, 0) + len(pending)
                if last_curve[path] == next_curve:
                    analysed.add(path)
                next_curve += 1

        # Decide the node that issued DECIDE_STAGE cycles ago
        slot = (cycle - DECIDE_STAGE) % LOOP_STAGES
        if slot < contexts and inflight[slot] is not None and inflight[slot][2] == cycle - DECIDE_STAGE:
            node, path, _ = inflight[slot]
            inflight[slot] = None
            last_decision = cycle
            if node[2] is not None:
                if handoff_slots and len(handoff) < handoff_slots and (node[1] or not handoff_parallel):
                    handoff.append((node[3], path))
                    handoff_peak = max(handoff_peak, len(handoff))
                    open_runs[path] += 1
                else:
                    stacks[slot].append(node[3])
                upcoming[slot] = (node[2], path)
            elif stacks[slot]:
                upcoming[slot] = (stacks[slot].pop(), path)
            else:
                open_runs[path] -= 1
                if open_runs[path] == 0 and path in analysed:
                    path_done[path] = cycle

        # Serve this cycle's issue slot
        slot = cycle % LOOP_STAGES
        if slot < contexts:
            entry = upcoming[slot]
            upcoming[slot] = None
            if entry is None and handoff:
                entry = handoff.pop(0)
            if entry is None and queue:
                entry = queue.pop(0)
            if entry is not None:
                inflight[slot] = (entry[0], entry[1], cycle)
                tests += 1
                if first_issue is None:
                    first_issue = cycle
            elif first_issue is not None:
                empty_cycles.append(cycle)
        cycle += 1

    # Count empty issues over the window of the cycle count, as the EMPTY register does
    empty = sum(1 for c in empty_cycles if c <= last_decision)
    return {'tests': tests, 'cycles': last_decision - first_issue, 'empty': empty,
            'handoff_peak': handoff_peak, 'cut_pieces': cut_pieces}


def ratio(run, contexts):
    return run['tests'] / run['cycles'] * LOOP_STAGES / min(contexts, LOOP_STAGES)


def main():
    parser = argparse.ArgumentParser(description='Schedule the C stepping options on a case.')
    parser.add_argument('case', nargs='?', default='workload')
    parser.add_argument('--contexts', type=int, default=24)
    args = parser.parse_args()

    case = build(CASES[args.case])
    stream = run_stream(case.words, 'B')
    trees = piece_trees(stream)
    print(f'case {args.case}, B rules, {args.contexts} contexts, {stream.tests} tests, '
          f'{len(stream.words)} words, {len(stream.pieces)} pieces')
    print(f'{"option":34s} {"tests":>7s} {"cycles":>8s} {"ratio":>7s} {"empty":>7s} {"peak":>5s}')

    # Compare the stack alone, the hand-off buffer and the cut in curve analysis
    options = [('stack only (B)', {})]
    options += [(f'hand-off buffer, {n} entries', {'handoff_slots': n}) for n in (1, 2, 4)]
    options += [(f'hand-off of near-parallel, {n}', {'handoff_slots': n, 'handoff_parallel': True})
                for n in (1, 2, 4)]
    options += [(f'cut in analysis, {1 << k} parts', {'cut_levels': k}) for k in (3, 4, 5)]
    for label, settings in options:
        run = schedule(stream, trees, args.contexts, **settings)
        print(f'{label:34s} {run["tests"]:7d} {run["cycles"]:8d} {ratio(run, args.contexts):7.3f} '
              f'{run["empty"]:7d} {run["handoff_peak"]:5d}')


if __name__ == '__main__':
    main()
