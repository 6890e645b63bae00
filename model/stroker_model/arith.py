"""Stroker arithmetic, bit for bit as the RTL computes it."""

# Formats
#   input coordinate   s16, 4 fraction bits
#   loop coordinate    s20, 8 fraction bits (offset points s21)
#   unit normal        s16, 14 fraction bits
#   curve parameter t  u17, 16 fraction bits
#   half-width, tol    u16, 8 fraction bits

ONE_Q14 = 1 << 14
SIN_MIN = 1024          # 1/16 in Q14: below it the control point is the chord midpoint
TANGENT_MIN = 16        # 1/16 px in Q8: shorter differences give no direction
ROOT_MIN = 256          # 2^-8 in Q16: roots closer to an end are not split at
ROOT_MAX = 65536 - 256
DEPTH_LIMIT = 8


def bitlen(v):
    return abs(v).bit_length()


def sgn(v):
    return -1 if v < 0 else 1


def shr_sm(v, n):
    """Right shift of the magnitude, sign kept (symmetric truncation)."""
    return sgn(v) * (abs(v) >> n)


def rnd(v, n):
    """Round half up, then arithmetic shift right by n."""
    return (v + (1 << (n - 1))) >> n


def rnd_sm(v, n):
    """Round half away from zero on the magnitude, sign kept."""
    return sgn(v) * ((abs(v) + (1 << (n - 1))) >> n)


def sat(v, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, v))


# Seed tables

def rsqrt_seed(p, m):
    """Seed for 2^31/sqrt(x): p is the parity of x's bit length, m its top 7 bits (64..127)."""
    e0 = 29 if p else 30
    x_mid = (m + 0.5) * 2.0 ** (e0 - 7)
    return int(round(2.0 ** 31 / x_mid ** 0.5))


RSQRT_TABLE = {(p, m): rsqrt_seed(p, m) for p in (0, 1) for m in range(64, 128)}
RECIP_TABLE = [int(round(2.0 ** 26 / (64.5 + j))) for j in range(64)]


# Unit normal

def normal(dx, dy):
    """Left unit normal of direction (dx, dy): (-dy, dx)/|d| in Q14. (0, 0) gives (0, 1.0)."""
    big = max(abs(dx), abs(dy))
    if big == 0:
        return (0, ONE_Q14)
    length = big.bit_length()
    if length > 15:
        vx = shr_sm(dx, length - 15)
        vy = shr_sm(dy, length - 15)
    else:
        vx = dx << (15 - length)
        vy = dy << (15 - length)
    x = vx * vx + vy * vy                    # [2^28, 2^31)
    e = x.bit_length()                       # 29, 30 or 31
    m = x >> (e - 7)
    r0 = RSQRT_TABLE[(e & 1, m)] >> (1 if e == 31 else 0)
    a = (r0 * r0) >> 12
    y = (x * a) >> 34
    r1 = (r0 * (3 * (1 << 16) - y)) >> 17
    nx = -rnd_sm(vy * r1, 17)
    ny = rnd_sm(vx * r1, 17)
    return (nx, ny)


# Reciprocal of the sine, for 1024 <= s <= 16384

def recip_sine(s):
    e = s.bit_length()                       # 11 .. 15
    j = (s >> (e - 7)) - 64
    r0 = RECIP_TABLE[j] >> (e - 11)
    t = (s * r0) >> 14
    return (r0 * ((1 << 17) - t)) >> 16


# Curve analysis

def to_loop(p):
    return (p[0] << 4, p[1] << 4)


def div3(v):
    return (v * 21846 + 32768) >> 16


def elevate(q0, q1, q2):
    """Quadratic to cubic in loop format."""
    c1 = (q0[0] + div3(2 * (q1[0] - q0[0])), q0[1] + div3(2 * (q1[1] - q0[1])))
    c2 = (q2[0] + div3(2 * (q1[0] - q2[0])), q2[1] + div3(2 * (q1[1] - q2[1])))
    return [q0, c1, c2, q2]


def cross(a, b):
    return a[0] * b[1] - a[1] * b[0]


def isqrt(v):
    if v <= 0:
        return 0
    r = int(v ** 0.5)
    while r * r > v:
        r -= 1
    while (r + 1) * (r + 1) <= v:
        r += 1
    return r


def div_t(n, d):
    """Parameter n/d in Q16, or None where it is not strictly inside (0, 1)."""
    if n == 0 or d == 0 or (n < 0) != (d < 0):
        return None
    t = (abs(n) << 16) // abs(d)
    if t < ROOT_MIN or t > ROOT_MAX:
        return None
    return t


def inflection_roots(p):
    """Split parameters of a cubic given in input format, ascending, at most two."""
    a = (p[1][0] - p[0][0], p[1][1] - p[0][1])
    b = (p[2][0] - p[1][0], p[2][1] - p[1][1])
    c = (p[3][0] - p[2][0], p[3][1] - p[2][1])
    ca = (a[0] - 2 * b[0] + c[0], a[1] - 2 * b[1] + c[1])
    cb = (b[0] - a[0], b[1] - a[1])
    k2 = cross(ca, cb)
    k1 = cross(ca, a)
    k0 = cross(cb, a)
    shift = max(0, max(bitlen(k2), bitlen(k1), bitlen(k0)) - 15)
    k2, k1, k0 = k2 >> shift, k1 >> shift, k0 >> shift
    if k2 == 0:
        roots = [div_t(-k0, k1)]
    else:
        disc = k1 * k1 - 4 * k2 * k0
        if disc < 0:
            roots = []
        else:
            r = isqrt(disc)
            q2 = -(k1 + (r if k1 >= 0 else -r))
            roots = [div_t(q2, 2 * k2), div_t(2 * k0, q2)]
    roots = sorted(t for t in roots if t is not None)
    if len(roots) == 2 and roots[1] - roots[0] < ROOT_MIN:
        roots = roots[:1]
    return roots


def lerp(p, q, t):
    return (p[0] + rnd((q[0] - p[0]) * t, 16), p[1] + rnd((q[1] - p[1]) * t, 16))


def split_at(c, t):
    q0, q1, q2 = lerp(c[0], c[1], t), lerp(c[1], c[2], t), lerp(c[2], c[3], t)
    r0, r1 = lerp(q0, q1, t), lerp(q1, q2, t)
    s = lerp(r0, r1, t)
    return [c[0], q0, r0, s], [s, r1, q2, c[3]]


def sub(a, b):
    return (a[0] - b[0], a[1] - b[1])


def small(d):
    return max(abs(d[0]), abs(d[1])) < TANGENT_MIN


def start_direction(c):
    for k in (1, 2, 3):
        d = sub(c[k], c[0])
        if not small(d) or k == 3:
            return d


def end_direction(c):
    for k in (2, 1, 0):
        d = sub(c[3], c[k])
        if not small(d) or k == 0:
            return d


def pieces(op, pts):
    """Pieces of one segment: list of (cubic in loop format, n0, n3)."""
    if op == 'quad':
        curve = elevate(*[to_loop(q) for q in pts[:3]])
        parts = [curve]
    else:
        curve = [to_loop(q) for q in pts]
        roots = inflection_roots(pts)
        parts = []
        rest = curve
        if len(roots) >= 1:
            left, rest = split_at(rest, roots[0])
            parts.append(left)
        if len(roots) == 2:
            u = ((roots[1] - roots[0]) << 16) // ((1 << 16) - roots[0])
            left, rest = split_at(rest, u)
            parts.append(left)
        parts.append(rest)
    out = []
    for c in parts:
        n0 = normal(*start_direction(c))
        n3 = normal(*end_direction(c))
        out.append((c, n0, n3))
    return out


# Fit loop: one test

def offset(p, hn, sign):
    return (p[0] + sign * hn[0], p[1] + sign * hn[1])


def scale_normal(h, n):
    return (rnd(h * n[0], 14), rnd(h * n[1], 14))


def midpoint_direction(c):
    """P3+P2-P1-P0, else the chord, else None."""
    p0, p1, p2, p3 = c
    d = (p3[0] + p2[0] - p1[0] - p0[0], p3[1] + p2[1] - p1[1] - p0[1])
    if d != (0, 0):
        return d
    if p3 != p0:
        return sub(p3, p0)
    return None


def midpoint_error(quad, o):
    """Four times the distance estimate between the quad's midpoint and the offset midpoint o."""
    a0, ctl, a3 = quad
    ex = abs(a0[0] + 2 * ctl[0] + a3[0] - 4 * o[0])
    ey = abs(a0[1] + 2 * ctl[1] + a3[1] - 4 * o[1])
    return max(ex, ey) + (min(ex, ey) >> 1)


def fit_test(c, n0, n3, h, tol, nm=None):
    """One test of a sub-curve. Returns (passed, quads, left, right, nm).

    The midpoint normal is computed from the sub-curve unless it is given.
    """
    p0, p1, p2, p3 = c
    q0 = (rnd(p0[0] + p1[0], 1), rnd(p0[1] + p1[1], 1))
    q2 = (rnd(p2[0] + p3[0], 1), rnd(p2[1] + p3[1], 1))
    r0 = (rnd(p0[0] + 2 * p1[0] + p2[0], 2), rnd(p0[1] + 2 * p1[1] + p2[1], 2))
    r1 = (rnd(p1[0] + 2 * p2[0] + p3[0], 2), rnd(p1[1] + 2 * p2[1] + p3[1], 2))
    m = (rnd(p0[0] + 3 * p1[0] + 3 * p2[0] + p3[0], 3), rnd(p0[1] + 3 * p1[1] + 3 * p2[1] + p3[1], 3))
    if nm is None:
        d = midpoint_direction(c)
        nm = n0 if d is None else normal(*d)

    sn = rnd(n0[0] * n3[1] - n0[1] * n3[0], 14)
    cs = rnd(n0[0] * n3[0] + n0[1] * n3[1], 14)

    h0 = scale_normal(h, n0)
    h3 = scale_normal(h, n3)
    hm = scale_normal(h, nm)
    chord = sub(p3, p0)
    g = rnd(chord[0] * n3[0] + chord[1] * n3[1], 14)
    k = rnd(h * (ONE_Q14 - cs), 14)
    straight = abs(sn) < SIN_MIN
    r = 0 if straight else recip_sine(abs(sn))

    quads = []
    passed = True
    for sign in (1, -1):
        a0 = offset(p0, h0, sign)
        a3 = offset(p3, h3, sign)
        if straight:
            ctl = (rnd(a0[0] + a3[0], 1), rnd(a0[1] + a3[1], 1))
        else:
            num = -(g + sign * k) * sgn(sn)
            a = max(-(1 << 21), min((1 << 21), rnd(num * r, 16)))
            ctl = (a0[0] + rnd(a * n0[1], 14), a0[1] - rnd(a * n0[0], 14))
        if midpoint_error((a0, ctl, a3), offset(m, hm, sign)) > 4 * tol:
            passed = False
        quads.append((a0, ctl, a3))
    left = [p0, q0, r0, m]
    right = [m, r1, q2, p3]
    return passed, quads, left, right, nm


def out_coord(v):
    return sat(rnd(v, 4), 16)


def run_piece(c, n0, n3, h, tol):
    """Depth-first subdivision of one piece. Returns (quads in emit order, tests, limit_accepts)."""
    emitted = []
    tests = 0
    at_limit = 0
    stack = []
    item = (c, n0, n3, 0)
    while item is not None:
        cur, a, b, depth = item
        tests += 1
        passed, quads, left, right, nm = fit_test(cur, a, b, h, tol)
        if passed or depth == DEPTH_LIMIT:
            if not passed:
                at_limit += 1
            emitted.append(quads)
            item = stack.pop() if stack else None
        else:
            stack.append((right, nm, b, depth + 1))
            item = (left, a, nm, depth + 1)
    return emitted, tests, at_limit


# B stepping

SIN_SPLIT = 256         # 1/64 in Q14: near-parallel sub-curves are split below it
NORMAL_BUDGET = 15      # N0 stands in for the midpoint normal while bitlen(sine) + bitlen(direction) <= 15
DIRECTION_SHORT = 6     # midpoint directions of at most 6 bits give no sense of forward


def sine(n0, n3):
    """The fit test's sine between the end normals, Q14."""
    return rnd(n0[0] * n3[1] - n0[1] * n3[0], 14)


def cosine(n0, n3):
    """The fit test's cosine between the end normals, Q14."""
    return rnd(n0[0] * n3[0] + n0[1] * n3[1], 14)


def forward(d, n0):
    """Whether d points along the tangent of n0, judged on the tangent's larger axis (about)."""
    if n0[1] >> 13 not in (0, -1):
        return (d[0] < 0) == (n0[1] < 0)
    return (d[1] < 0) == (n0[0] > 0)


def midpoint_normal_b(c, n0, n3):
    """Midpoint normal of the B stepping.

    A near-parallel sub-curve keeps N0 as its midpoint normal where N0 is the better estimate:
    N0 is within the sine of every normal of the sub-curve, while the rounding of the halves
    moves the midpoint direction by a few LSB across, so the computed normal is off by about
    2^(15 - bitlen(direction)) in Q14. A direction pointing backwards (a loop) keeps its own
    normal.
    """
    d = midpoint_direction(c)
    if d is None:
        return n0
    s = sine(n0, n3)
    length = max(abs(d[0]), abs(d[1])).bit_length()
    if (abs(s) < SIN_SPLIT and cosine(n0, n3) > 0
            and abs(s).bit_length() + length <= NORMAL_BUDGET
            and (length <= DIRECTION_SHORT or forward(d, n0))):
        return n0
    return normal(*d)


def fit_test_b(c, n0, n3, h, tol):
    """One test of the B stepping. Returns (passed, quads, left, right, nm, parallel)."""
    passed, quads, left, right, nm = fit_test(c, n0, n3, h, tol, midpoint_normal_b(c, n0, n3))
    parallel = abs(sine(n0, n3)) < SIN_SPLIT

    # Emit a near-parallel sub-curve as a line. Its test above used the chord midpoint.
    if parallel:
        quads = [(a0, a0, a3) for a0, ctl, a3 in quads]
    return passed, quads, left, right, nm, parallel


def run_piece_b(c, n0, n3, h, tol):
    """B stepping subdivision. Returns (quads in emit order, tests, limit_accepts, overflow)."""
    emitted = []
    tests = 0
    at_limit = 0
    stack = []
    item = (c, n0, n3, 0)
    while item is not None:
        cur, a, b, depth = item
        tests += 1
        passed, quads, left, right, nm, parallel = fit_test_b(cur, a, b, h, tol)
        if depth == DEPTH_LIMIT or (passed and not parallel):
            if not passed:
                at_limit += 1
            emitted.append(quads)
            item = stack.pop() if stack else None
        else:
            stack.append((right, nm, b, depth + 1))
            item = (left, a, nm, depth + 1)
    return emitted, tests, at_limit, at_limit > 0
