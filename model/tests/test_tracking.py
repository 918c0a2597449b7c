import random

import pytest

from model import c2c_model as cm
from model.gen_vectors import PeriodicSource

PRODUCTS = 128


def epoch_sums(lanes, start, lag):
    totals = [0, 0, 0, 0]
    for pixels in lanes:
        for m in range(start, start + PRODUCTS):
            x = pixels[m]
            totals[0] += x * pixels[m + lag - 1]
            totals[1] += x * pixels[m + lag]
            totals[2] += x * pixels[m + lag + 1]
        totals[3] += PRODUCTS
    return totals


def run_tracker(lanes, seed, recipe, epochs):
    # the update from epoch n is active from epoch n + 2
    active = [seed, seed]
    for n in range(epochs):
        pitch = active[n]
        minus, centre, plus, count = epoch_sums(lanes, PRODUCTS * n, cm.centre_lag(pitch))
        new = cm.newton_step(minus, centre, plus, count, pitch, recipe)
        active.append(active[n + 1] if new is None else new)
    return active


# FLAT FIELD
LEVEL = 2000
NOISE = 2


def flat_floor_holds(recipe, level=LEVEL, noise=NOISE, runs=2, lanes=cm.LANES):
    # Over a run of consecutive m the level terms of N and D telescope to
    # four noise samples, and the products of noise add 2a^2 or 4a^2 per m.
    # S0 is at least count * (level - a)^2. When S0 >> c is larger than the
    # largest |N| and |D|, no rule can take a step.
    count = recipe.threshold
    while count <= lanes * PRODUCTS:
        largest = lanes * runs * 4 * level * noise + count * 4 * noise * noise
        if (count * (level - noise) ** 2) >> recipe.curvature <= largest:
            return False
        count += 1
    return True


def flat_lanes(epochs, seed=1):
    rng = random.Random(seed)
    return [[LEVEL + rng.randint(-NOISE, NOISE) for _ in range(PRODUCTS * epochs + 400)]
            for _ in range(cm.LANES)]


@pytest.mark.parametrize("curvature,bounded", [(9, True), (31, False)])
def test_flat_field_thousand_epochs(curvature, bounded):
    recipe = cm.Recipe(16, 2048, 2, curvature, 32)
    seed = cm.to_pitch(250.25)
    assert flat_floor_holds(recipe) == bounded
    trajectory = run_tracker(flat_lanes(1000), seed, recipe, 1000)
    drift = max(abs(pitch - seed) for pitch in trajectory)
    assert (drift == 0) == bounded


# CONVERGENCE
def periodic_lanes(true, epochs, seed=2):
    source = PeriodicSource(random.Random(seed), true, noise=8)
    length = PRODUCTS * epochs + int(true) + 8
    return [[source.value(lane, m, true) for m in range(length)] for lane in range(cm.LANES)]


@pytest.mark.parametrize("true,seed", [
    (517.3, 517.3), (517.3, 517.05), (517.3, 517.45), (200.5, 200.2), (100.7, 100.9),
])
def test_tracking_converges(true, seed):
    recipe = cm.Recipe(16, 2048, 1, 9, 32)
    trajectory = run_tracker(periodic_lanes(true, 48), cm.to_pitch(seed), recipe, 48)
    assert all(abs(cm.from_pitch(pitch) - true) < 0.1 for pitch in trajectory[-16:])


def test_wrong_start_is_not_accepted():
    # the same check rejects a tracker that never moves from a wrong seed
    recipe = cm.Recipe(16, 2048, 1, 9, 10 ** 4)
    trajectory = run_tracker(periodic_lanes(517.3, 8), cm.to_pitch(517.05), recipe, 8)
    assert not all(abs(cm.from_pitch(pitch) - 517.3) < 0.1 for pitch in trajectory[-4:])


@pytest.mark.parametrize("seed", [518.8, 515.8])
def test_tracking_converges_from_far_seed(seed):
    recipe = cm.Recipe(16, 2048, 1, 9, 32)
    trajectory = run_tracker(periodic_lanes(517.3, 48), cm.to_pitch(seed), recipe, 48)
    assert all(abs(cm.from_pitch(pitch) - 517.3) < 0.1 for pitch in trajectory[-16:])
