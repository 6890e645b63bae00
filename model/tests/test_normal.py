"""Unit normal"""

import math
import random

import pytest

from stroker_model import arith


def directions(count, seed):
    rng = random.Random(seed)
    for _ in range(count):
        angle = rng.uniform(0.0, 2.0 * math.pi)
        length = 2.0 ** rng.uniform(0.0, 20.0)
        dx = round(length * math.cos(angle))
        dy = round(length * math.sin(angle))
        if (dx, dy) != (0, 0):
            yield dx, dy


def test_accuracy_within_two_lsb():
    worst = 0.0
    for dx, dy in directions(20000, 1):
        nx, ny = arith.normal(dx, dy)
        length = math.hypot(dx, dy)
        worst = max(worst, abs(nx + dy / length * 16384), abs(ny - dx / length * 16384))
    print(f'worst normal error {worst:.3f} LSB')
    assert worst <= 2.0


def test_axes_and_zero():
    assert arith.normal(1, 0) == (0, 16384)
    assert arith.normal(0, 1) == (-16384, 0)
    assert arith.normal(-5, 0) == (0, -16384)
    assert arith.normal(0, 0) == (0, 16384)


@pytest.mark.parametrize('seed', [2, 3])
def test_mirror_symmetry(seed):
    for dx, dy in directions(5000, seed):
        nx, ny = arith.normal(dx, dy)
        assert arith.normal(dx, -dy) == (-nx, ny)
        assert arith.normal(-dx, dy) == (nx, -ny)
        assert arith.normal(-dx, -dy) == (-nx, -ny)
        assert arith.normal(dy, dx) == (-ny, -nx)


def test_range_near_the_axes():
    for vx in range(16384, 32768, 7):
        for vy in range(0, 24):
            nx, ny = arith.normal(vx, vy)
            assert abs(nx) <= 16384 and abs(ny) <= 16384
