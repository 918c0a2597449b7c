from model import c2c_model as cm
from model import coef_table
from model import gen_vectors

IDLE = (0, 0, 0, 0)
ROW_START = (1, 1, 0, 0)


def tracker(saved):
    model = cm.C2CModel()
    for k, row in enumerate(coef_table.table(cm.TAPS)):
        model.ring_write(0, cm.COEF_BASE + k, coef_table.row_word(row))
    for region in range(3):
        model.ring_write(0, cm.RECIPE_BASE + region, gen_vectors.full_range().encode())
    model.pitches.update({region: cm.to_pitch(pitch) for region, pitch in saved.items()})
    model.tracked = cm.to_pitch(30.0)
    return model


def row_start(model, first):
    for offset in range(first, first + cm.LEAD + 1):
        model.step(offset, [IDLE] * cm.LANES)
    model.step(first + cm.LEAD + 1, [ROW_START] * cm.LANES)


def saved(model, region):
    return cm.from_pitch(model.pitches[region])


def test_select_writes_the_tracked_pitch_back():
    model = tracker({0: 31.0, 1: 20.0})
    model.select(0, 1)
    assert saved(model, 0) == 30.0


def test_ring_write_stays_after_a_select():
    model = tracker({0: 30.0, 1: 20.0})
    model.ring_write(0, cm.PITCH_BASE, cm.to_pitch(33.0))
    model.select(1, 1)
    assert saved(model, 0) == 33.0


def test_select_of_the_active_region_resumes_from_the_ring_write():
    model = tracker({0: 30.0})
    model.ring_write(0, cm.PITCH_BASE, cm.to_pitch(33.0))
    model.select(1, 0)
    assert cm.from_pitch(model.waiting.pitch) == 33.0


def test_ring_write_while_a_select_waits_is_stored_only():
    model = tracker({0: 30.0, 1: 20.0, 2: 25.0})
    model.select(0, 1)
    model.ring_write(1, cm.PITCH_BASE, cm.to_pitch(33.0))
    assert model.waiting.region == 1
    model.select(2, 2)
    assert saved(model, 0) == 33.0
    row_start(model, 3)
    assert model.active.region == 2


def test_write_back_after_the_written_pitch_is_loaded():
    model = tracker({0: 30.0, 1: 20.0})
    model.ring_write(0, cm.PITCH_BASE, cm.to_pitch(33.0))
    row_start(model, 1)
    assert cm.from_pitch(model.active.pitch) == 33.0
    model.tracked = cm.to_pitch(34.0)
    model.select(cm.LEAD + 3, 1)
    assert saved(model, 0) == 34.0


def test_write_to_a_waiting_region_is_not_undone():
    model = tracker({0: 30.0, 1: 20.0, 2: 25.0})
    model.select(0, 1)
    model.ring_write(1, cm.PITCH_BASE + 1, cm.to_pitch(22.0))
    row_start(model, 2)
    assert model.active.region == 1 and cm.from_pitch(model.active.pitch) == 20.0
    model.select(cm.LEAD + 4, 2)
    assert saved(model, 1) == 22.0
