"""Intake and output words"""

from .arith import out_coord

QUADRATIC = 0
CUBIC = 1
PARAMETERS = 2

INTAKE_BITS = 160
OUTPUT_BITS = 208


def field(value, bits):
    return value & ((1 << bits) - 1)


def signed(value, bits):
    value = field(value, bits)
    return value - (1 << bits) if value >> (bits - 1) else value


# Intake words

def segment_word(op, points, last=False):
    """Segment word from points in input units (1/16 px)."""
    word = (op << 157) | (int(last) << 156)
    for k, (x, y) in enumerate(points):
        word |= field(x, 16) << (32 * k)
        word |= field(y, 16) << (32 * k + 16)
    return word


def parameters_word(half_width, tolerance):
    """Path parameters word, both values in 1/256 px."""
    return (PARAMETERS << 157) | (field(tolerance, 16) << 16) | field(half_width, 16)


def decode_intake(word):
    op = word >> 157
    last = bool((word >> 156) & 1)
    points = [(signed(word >> (32 * k), 16), signed(word >> (32 * k + 16), 16)) for k in range(4)]
    half_width = field(word, 16)
    tolerance = field(word >> 16, 16)
    return op, last, points, half_width, tolerance


# Output words

def out_coordinate(v):
    return field(v, 16)


def output_word(quads, tag, piece_end, context=0, path_end=False):
    """Output word from the loop's two offset quadratics (left first, 1/256 px)."""
    word = 0
    position = 0
    for quad in quads:
        for point in quad:
            for v in point:
                word |= out_coordinate(out_coord(v)) << position
                position += 16
    word |= field(context, 5) << 192
    word |= field(tag, 5) << 197
    word |= int(piece_end) << 202
    word |= int(path_end) << 203
    return word


def decode_output(word):
    sides = []
    for side in range(2):
        values = [signed(word >> (96 * side + 16 * k), 16) for k in range(6)]
        sides.append([(values[0], values[1]), (values[2], values[3]), (values[4], values[5])])
    return {
        'left': sides[0],
        'right': sides[1],
        'context': field(word >> 192, 5),
        'tag': field(word >> 197, 5),
        'piece_end': bool((word >> 202) & 1),
        'path_end': bool((word >> 203) & 1),
    }
