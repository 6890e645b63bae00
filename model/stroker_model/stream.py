"""Stream model"""

from dataclasses import dataclass, field

from . import arith
from .words import CUBIC, PARAMETERS, QUADRATIC, decode_intake, output_word

TAGS = 32


@dataclass
class Piece:
    path: int
    tag: int
    segment: int
    op: str
    points: list
    span: tuple
    curve: list
    n0: tuple
    n3: tuple
    half_width: int
    tolerance: int
    quads: list = field(default_factory=list)
    words: list = field(default_factory=list)
    tests: int = 0
    limit: int = 0
    overflow: bool = False


@dataclass
class Stream:
    pieces: list
    intake_words: int
    segments: int
    paths: int

    @property
    def tests(self):
        return sum(p.tests for p in self.pieces)

    @property
    def words(self):
        return [w for p in self.pieces for w in p.words]

    @property
    def limit(self):
        return sum(p.limit for p in self.pieces)

    @property
    def overflow(self):
        return any(p.overflow for p in self.pieces)


def piece_spans(op, points):
    """Parameter range of each piece within its segment, as curve analysis cuts it."""
    if op == 'quad':
        return [(0.0, 1.0)]
    roots = arith.inflection_roots(points)
    cuts = [0.0]
    if len(roots) >= 1:
        cuts.append(roots[0] / 65536)
    if len(roots) == 2:
        u = ((roots[1] - roots[0]) << 16) // ((1 << 16) - roots[0])
        cuts.append(cuts[1] + (u / 65536) * (1.0 - cuts[1]))
    cuts.append(1.0)
    return list(zip(cuts[:-1], cuts[1:]))


def run_piece(piece, stepping):
    if stepping == 'A':
        quads, tests, limit = arith.run_piece(piece.curve, piece.n0, piece.n3,
                                              piece.half_width, piece.tolerance)
        overflow = False
    elif stepping == 'B':
        quads, tests, limit, overflow = arith.run_piece_b(piece.curve, piece.n0, piece.n3,
                                                          piece.half_width, piece.tolerance)
    else:
        raise ValueError('stepping must be A or B')
    piece.quads = quads
    piece.tests = tests
    piece.limit = limit
    piece.overflow = overflow
    piece.words = [output_word(q, piece.tag, k == len(quads) - 1) for k, q in enumerate(quads)]


def run_stream(words, stepping='A'):
    """Run a list of 160-bit intake words through curve analysis and the fit loop."""
    half_width = 0
    tolerance = 0
    path = -1
    open_path = False
    segments = 0
    pieces = []

    for word in words:
        op, last, points, hw, tol = decode_intake(word)

        # Take path parameters, drop no-operation words
        if op == PARAMETERS:
            half_width, tolerance = hw, tol
            continue
        if op not in (QUADRATIC, CUBIC):
            continue

        # Open a path at its first segment
        if not open_path:
            path += 1
            open_path = True

        # Cut the segment and run its pieces
        kind = 'quad' if op == QUADRATIC else 'cubic'
        spans = piece_spans(kind, points)
        analysed = arith.pieces(kind, points)
        assert len(spans) == len(analysed)
        for span, (curve, n0, n3) in zip(spans, analysed):
            piece = Piece(path, path % TAGS, segments, kind, points, span, curve, n0, n3,
                          half_width, tolerance)
            run_piece(piece, stepping)
            pieces.append(piece)
        segments += 1

        if last:
            open_path = False

    return Stream(pieces, len(words), segments, path + 1)
