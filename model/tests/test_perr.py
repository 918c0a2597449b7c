import pytest

from model import c2c_model as cm
from model import gen_vectors

PITCH = 60.3
TRACK_EN = 1
PAR_FLIP = 2
PERR_USE = 4


def tracking_case(ctrl, seed=31):
    # one region at its true pitch with tracking on, and a first row that
    # brings the tracker into step
    case = gen_vectors.Scenario("perr", seed)
    recipe = gen_vectors.full_range(gain=1, low=40, high=200)
    case.setup({1: recipe}, {1: PITCH}, track_enable=1)
    case.write(cm.CTRL_ADDRESS, ctrl)
    source = gen_vectors.PeriodicSource(case.rng, PITCH, noise=8)
    case.idle(4)
    case.select_quiet(case.now, 1)
    case.idle(cm.LEAD + 2)
    case.periodic_row(600, source, PITCH)

    # The lanes carry rows of their own below, which the generator's own check does not allow.
    case.check = lambda: None
    return case, source


def solo_row(case, source, lane, beats, flip_on, flip_off, ctrl):
    # Every lane starts the row, and only `lane` goes on while PAR_FLIP is
    # set from offset flip_on to flip_off within the row. The other lanes
    # finish their rows afterwards.
    pixels = gen_vectors.RowPixels(source, PITCH, case.position)
    start = case.now
    case.ring_write_at(start + flip_on, cm.CTRL_ADDRESS, ctrl | PAR_FLIP)
    case.ring_write_at(start + flip_off, cm.CTRL_ADDRESS, ctrl)
    for index in range(beats):
        lanes = [gen_vectors.IDLE] * cm.LANES
        for other in range(cm.LANES):
            if other == lane or index == 0:
                first = pixels(other, 2 * index)
                second = pixels(other, 2 * index + 1)
                lanes[other] = (1, int(index == 0), int(index == beats - 1), first | (second << 12))
        case.cycle(lanes)
    case.idle(2 * cm.EPOCH)
    for index in range(1, beats):
        lanes = [gen_vectors.IDLE] * cm.LANES
        for other in range(cm.LANES):
            if other != lane:
                first = pixels(other, 2 * index)
                second = pixels(other, 2 * index + 1)
                lanes[other] = (1, 0, int(index == beats - 1), first | (second << 12))
        case.cycle(lanes)
    case.position += 2 * beats


def events(case, kind):
    return {offset for offset, which, unsure in case.model.stats if which == kind}


def flagged(case):
    return {epoch: flags for epoch, flags in case.model.dump_perr.items() if any(flags)}


def measured_steps(case):
    return {step[0] for step in case.model.steps}


def test_reset_value_and_write_timing():
    model = cm.C2CModel()
    assert model.perr_use == 0
    model.ring_write(-1000, cm.CTRL_ADDRESS, TRACK_EN | PERR_USE)
    assert (model.track_enable, model.par_flip, model.perr_use) == (1, 0, 1)
    model.step(1, [gen_vectors.IDLE] * cm.LANES, ring=(cm.CTRL_ADDRESS, PAR_FLIP))
    assert model.perr_use == 1
    model.step(2, [gen_vectors.IDLE] * cm.LANES)
    assert (model.track_enable, model.par_flip, model.perr_use) == (0, 1, 0)


def test_region_load_keeps_the_parity_flag():
    lane = cm.Lane(0)
    lane.perr = 1
    lane.restart()
    assert lane.take_perr() == 1
    assert lane.take_perr() == 0


@pytest.mark.parametrize("lane", range(cm.LANES))
@pytest.mark.parametrize("perr_use", [0, 1])
def test_one_lane_error(lane, perr_use):
    ctrl = TRACK_EN | (PERR_USE if perr_use else 0)
    case, source = tracking_case(ctrl)
    solo_row(case, source, lane, 200, 20, 120, ctrl)
    case.idle(3 * cm.EPOCH)
    case.finish()
    errors = flagged(case)
    assert errors
    accepts = events(case, cm.ACCEPTS)
    steps = measured_steps(case)
    for epoch, flags in errors.items():
        assert flags == tuple(int(index == lane) for index in range(cm.LANES))
        shown = cm.boundary(epoch + 1) + cm.ACCEPT_SHOWN
        assert (shown in accepts) == bool(perr_use)
        assert (epoch in steps) == bool(perr_use)

    # Dumps without an error are accepted either way.
    first = cm.epoch_of(case.model.switches[-1]) + 1
    for epoch in range(first, max(case.model.dumps)):
        if epoch not in errors:
            assert cm.boundary(epoch + 1) + cm.ACCEPT_SHOWN in accepts


@pytest.mark.parametrize("perr_use", [0, 1])
def test_error_in_every_lane(perr_use):
    ctrl = TRACK_EN | (PERR_USE if perr_use else 0)
    case, source = tracking_case(ctrl | PAR_FLIP)
    case.periodic_row(400, source, PITCH)
    case.ring_write_at(case.now, cm.CTRL_ADDRESS, ctrl)
    case.periodic_row(300, source, PITCH)
    case.finish()
    errors = flagged(case)
    assert len(errors) >= 4
    accepts = events(case, cm.ACCEPTS)
    updates = events(case, cm.UPDATES)
    for epoch, flags in errors.items():
        assert flags == (1,) * cm.LANES
        boundary = cm.boundary(epoch + 1)
        assert (boundary + cm.ACCEPT_SHOWN in accepts) == bool(perr_use)
        if not perr_use:
            assert boundary + cm.UPDATE_SHOWN not in updates
    assert bool(measured_steps(case) & set(errors)) == bool(perr_use)


@pytest.mark.parametrize("access, applies", [(5, True), (6, True), (7, False), (8, False)])
def test_write_against_the_dump(access, applies):
    # PAR_FLIP stays set, so every dump of the long row carries an error,
    # and PERR_USE is written with its access near one boundary E.
    case, source = tracking_case(TRACK_EN | PAR_FLIP)
    boundary = cm.boundary(cm.epoch_of(case.now) + 6)
    case.ring_write_at(boundary + access, cm.CTRL_ADDRESS, TRACK_EN | PAR_FLIP | PERR_USE)
    case.periodic_row(boundary + 200 - case.now, source, PITCH)
    case.finish()
    measured = cm.epoch_of(boundary) - 1
    assert all(case.model.dump_perr[epoch] == (1,) * cm.LANES for epoch in (measured - 1, measured, measured + 1))
    (minus, centre, plus, count), pitch = case.model.dumps[measured]
    assert cm.newton_step(minus, centre, plus, count, pitch, case.model.recipe) is not None
    accepts = events(case, cm.ACCEPTS)
    updates = events(case, cm.UPDATES)
    assert boundary - cm.EPOCH + cm.ACCEPT_SHOWN not in accepts
    assert (boundary + cm.ACCEPT_SHOWN in accepts) == applies
    assert (boundary + cm.UPDATE_SHOWN in updates) == applies
    assert (measured in measured_steps(case)) == applies
    assert boundary + cm.EPOCH + cm.ACCEPT_SHOWN in accepts
