"""Gauge shapes"""

import math

QUARTER = math.pi / 2


def units(x, y):
    """Point in pixels to input units, rounded to 1/16 px."""
    return (round(x * 16), round(y * 16))


def px(value):
    """Half-width or tolerance in pixels to 1/256 px."""
    return round(value * 256)


def arc(cx, cy, radius, start, sweep=QUARTER):
    """Circular arc as one cubic, angles in radians."""
    k = 4.0 / 3.0 * math.tan(sweep / 4) * radius
    end = start + sweep
    p0 = (cx + radius * math.cos(start), cy + radius * math.sin(start))
    p3 = (cx + radius * math.cos(end), cy + radius * math.sin(end))
    p1 = (p0[0] - k * math.sin(start), p0[1] + k * math.cos(start))
    p2 = (p3[0] + k * math.sin(end), p3[1] - k * math.cos(end))
    return [units(*p) for p in (p0, p1, p2, p3)]


def circle(cx, cy, radius, start=0.0):
    return [arc(cx, cy, radius, start + k * QUARTER) for k in range(4)]


def needle(cx, cy, angle, length, base):
    """Needle outline: two tapered sides as quadratics and a rounded tip.

    Returns (op, points) pairs in drawing order, op 'quad' or 'cubic'.
    """
    ux, uy = math.cos(angle), math.sin(angle)
    vx, vy = -uy, ux

    def at(along, across):
        return (cx + along * ux + across * vx, cy + along * uy + across * vy)

    tip = 1.5
    left_base = at(0.0, base)
    right_base = at(0.0, -base)
    left_tip = at(length - tip, tip)
    right_tip = at(length - tip, -tip)
    bulge = 0.25 * (base - tip)

    # Bow the sides slightly outwards
    left_side = [left_base, at(0.5 * length, 0.5 * (base + tip) + bulge), left_tip]
    right_side = [right_tip, at(0.5 * length, -0.5 * (base + tip) - bulge), right_base]

    # Round the tip with a half circle
    k = 4.0 / 3.0 * tip
    cap = [left_tip, at(length - tip + k, tip), at(length - tip + k, -tip), right_tip]

    return [('quad', [units(*p) for p in left_side]),
            ('cubic', [units(*p) for p in cap]),
            ('quad', [units(*p) for p in right_side])]
