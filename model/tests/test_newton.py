import random
from fractions import Fraction

import pytest

from model import c2c_model as cm

RECIPE = cm.Recipe(16, 2048, 0, 9, 32)
A = cm.to_pitch(517.3)
C = 517
# a larger neighbour's target: half a pixel and 1/64 beyond the rounding edge
STEP = (1 << 15) + (1 << 10)


def target(minus, centre, plus, count=512, active=A, recipe=RECIPE):
    return cm.newton_target(minus, centre, plus, count, active, recipe)


# STEP RULES
def test_count_below_threshold():
    assert target(900, 1000, 950, count=31) is None
    assert target(900, 1000, 950, count=32) is not None


def test_centre_largest_uses_quotient():
    minus, centre, plus = 10 ** 9, 11 * 10 ** 8, 10 ** 9 + 4 * 10 ** 7
    value = target(minus, centre, plus)
    numerator, denominator = plus - minus, 2 * centre - minus - plus
    exact = Fraction(numerator, 2 * denominator)
    assert abs(Fraction(value - (C << 16), 65536) - exact) < Fraction(1, 512)


def test_curvature_floor_on_denominator():
    centre = 2 ** 30
    floor = centre >> RECIPE.curvature
    assert target(centre - floor // 2, centre, centre - floor // 2) == (C << 16) + 0 * 64
    assert target(centre - floor // 2 + 1, centre, centre - floor // 2) is None


def test_flat_sums_give_no_step():
    assert target(0, 0, 0) is None
    assert target(5000, 5000, 5000) is None


def test_minus_largest_steps_half_pixel_down():
    centre = 2 ** 30
    floor = centre >> RECIPE.curvature
    assert target(centre + floor, centre, centre - 1) == (C << 16) - STEP
    assert target(centre + 5, centre, centre + 5 - floor + 1) is None


def test_plus_largest_steps_half_pixel_up():
    centre = 2 ** 30
    floor = centre >> RECIPE.curvature
    assert target(centre - 1, centre, centre + floor) == (C << 16) + STEP
    # on the outer slope D is negative, and the floor applies to |N|
    assert target(centre - floor, centre, centre + 1) == (C << 16) + STEP


def test_ties():
    centre = 2 ** 30
    # S0 equal to a neighbour counts as centre largest
    assert target(centre, centre, centre - 2 ** 22) == (C << 16) - 511 * 64
    # S- equal to S+ above S0 counts as S- largest, and N = 0 is below any floor
    assert target(centre + 2 ** 22, centre, centre + 2 ** 22) is None
    zero_floor = cm.Recipe(16, 2048, 0, 31, 0)
    assert target(centre + 8, centre, centre + 8, recipe=zero_floor) == (C << 16) - STEP


def test_centre_lag_rounds():
    assert cm.centre_lag(cm.to_pitch(517.49)) == 517
    assert cm.centre_lag(cm.to_pitch(517.5)) == 518
    value = cm.newton_target(900, 1000, 900, 512, cm.to_pitch(517.5), RECIPE)
    assert value == 518 << 16


# NEW PITCH
def test_gain_shift_is_arithmetic():
    recipe = cm.Recipe(16, 2048, 2, 31, 0)
    active = (C << 16) + 3
    minus, centre, plus = 10 ** 9 + 10 ** 7, 10 ** 9 + 2 * 10 ** 7, 10 ** 9
    goal = cm.newton_target(minus, centre, plus, 512, active, recipe)
    assert goal < active
    assert cm.newton_step(minus, centre, plus, 512, active, recipe) == active + ((goal - active) >> 2)
    assert ((goal - active) >> 2) * 4 <= goal - active


@pytest.mark.parametrize("low,high,expected", [
    (520, 600, 520 << 16),
    (16, 517, 517 << 16),
    (0, 4095, None),
])
def test_clamp_to_recipe_range(low, high, expected):
    recipe = cm.Recipe(low, high, 0, 9, 32)
    centre = 2 ** 30
    value = cm.newton_step(centre - 1, centre, centre + (centre >> 9), 512, A, recipe)
    if expected is None:
        assert value == (C << 16) + STEP
    else:
        assert value == expected


def test_range_limits_of_the_recipe_fields():
    assert cm.Recipe(3, 4095, 0, 0, 0).pitch_range() == (16 << 16, 2048 << 16)
    assert cm.Recipe(3, 4095, 0, 0, 0).clamp(1 << 16) == 16 << 16
    assert cm.Recipe(3, 4095, 0, 0, 0).clamp(4000 << 16) == 2048 << 16
    recipe = cm.Recipe(100, 900, 5, 17, 1000)
    assert cm.Recipe.decode(recipe.encode()) == recipe


# QUOTIENT
def floor_quotient(numerator, denominator):
    return min(511, int(Fraction(numerator * 512, denominator)))


def wrong_quotient(numerator, denominator):
    # divides by D' instead of 2D'
    return min(511, cm.radix4_quotient(numerator, denominator // 2 + 1) // 2)


@pytest.mark.parametrize("quotient,exact", [(cm.radix4_quotient, True), (wrong_quotient, False)])
def test_quotient_exactness(quotient, exact):
    rng = random.Random(7)
    denominators = [2048, 2049, 3000, 4095] + [rng.randint(2048, 4095) for _ in range(40)]
    mismatches = 0
    for denominator in denominators:
        for numerator in range(0, denominator + 1):
            if min(511, quotient(numerator, denominator)) != floor_quotient(numerator, denominator):
                mismatches += 1
    assert (mismatches == 0) == exact


def test_normalization():
    rng = random.Random(3)
    for _ in range(2000):
        denominator = rng.randint(1, 2 ** 35 - 1)
        numerator = rng.randint(-denominator, denominator)
        numerator_top, denominator_top = cm.normalize(numerator, denominator)
        assert 2048 <= denominator_top <= 4095
        assert 0 <= numerator_top <= denominator_top
        shift = cm.leading_zeros(denominator)
        assert (denominator << shift) >> 35 == 1


def test_quotient_against_exact_ratio():
    # the 12-bit operands cost at most a few counts of 2^-10 pixel
    rng = random.Random(11)
    for _ in range(3000):
        minus = rng.randint(0, 2 ** 33)
        plus = rng.randint(0, 2 ** 33)
        centre = max(minus, plus) + rng.randint(1, 2 ** 32)
        value = cm.newton_target(minus, centre, plus, 512, A, cm.Recipe(16, 2048, 0, 31, 0))
        exact = Fraction(plus - minus, 2 * (2 * centre - minus - plus)) * 1024
        quotient = (value - (C << 16)) // 64
        assert abs(quotient - exact) <= 2
