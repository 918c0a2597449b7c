import os

import pytest

from model import c2c_model as cm
from model import gen_vectors
from model import vector_files


def tracking_case(select_delay=None, track_enable=1):
    # one region at its true pitch, then a long gapless row with a select
    # presented select_delay cycles after an epoch boundary inside it
    case = gen_vectors.Scenario("tstat", 11)
    recipe = gen_vectors.full_range(gain=1, low=40, high=200)
    case.setup({1: recipe, 2: recipe}, {1: 60.3, 2: 60.3}, track_enable=track_enable)
    source = gen_vectors.PeriodicSource(case.rng, 60.3, noise=8)
    case.idle(4)
    case.select_quiet(case.now, 1)
    case.idle(cm.LEAD + 2)
    case.periodic_row(600, source, 60.3)
    boundary = cm.boundary(cm.epoch_of(case.now) + 4)
    selects = {}
    if select_delay is not None:
        selects[boundary + select_delay - case.now] = 2
    case.periodic_row(boundary + 200 - case.now, source, 60.3, selects=selects)

    # The generator keeps its own selects in a quiet band, which these leave on purpose.
    case.check = lambda: None
    case.finish()
    return case, boundary


def events(case, kind):
    return {offset for offset, which, unsure in case.model.stats if which == kind}


def test_every_dump_counts_with_tracking_on():
    case, boundary = tracking_case()
    accepts = events(case, cm.ACCEPTS)
    updates = events(case, cm.UPDATES)
    first = min(accepts)
    for offset in range(first, case.end - cm.EPOCH, cm.EPOCH):
        assert offset in accepts
    assert (first - cm.ACCEPT_SHOWN - cm.FIRST_BOUNDARY) % cm.EPOCH == 0
    assert updates
    assert {offset - cm.UPDATE_SHOWN + cm.ACCEPT_SHOWN for offset in updates} <= accepts
    assert len(updates) == sum(1 for step in case.model.steps if step[2] is not None)


def test_nothing_counts_with_tracking_off():
    case, boundary = tracking_case(track_enable=0)
    assert case.model.stats == []


@pytest.mark.parametrize("delay, accepted, updated", [
    (3, False, False),
    (6, False, False),
    (7, True, False),
    (8, True, False),
    (17, True, False),
    (18, True, True),
    (40, True, True),
])
def test_select_against_the_dump(delay, accepted, updated):
    baseline, boundary = tracking_case()
    assert boundary + cm.UPDATE_SHOWN in events(baseline, cm.UPDATES)
    case, boundary = tracking_case(delay)
    assert (boundary + cm.ACCEPT_SHOWN in events(case, cm.ACCEPTS)) == accepted
    assert (boundary + cm.UPDATE_SHOWN in events(case, cm.UPDATES)) == updated


def test_row_start_after_the_boundary_discards_the_dump():
    case = gen_vectors.Scenario("tstat", 12)
    recipe = gen_vectors.full_range(gain=1, low=40, high=200)
    case.setup({1: recipe, 2: recipe}, {1: 60.3, 2: 60.3}, track_enable=1)
    source = gen_vectors.PeriodicSource(case.rng, 60.3, noise=8)
    case.idle(4)
    case.select_quiet(case.now, 1)
    case.idle(cm.LEAD + 2)
    case.periodic_row(600, source, 60.3)
    boundary = cm.boundary(cm.epoch_of(case.now) + 2)
    case.row_to(boundary + 3, gen_vectors.RowPixels(source, 60.3, 0), 2)
    case.periodic_row(300, source, 60.3)
    case.finish()
    assert boundary + 3 in case.model.switches
    assert boundary + cm.ACCEPT_SHOWN not in events(case, cm.ACCEPTS)
    assert boundary + cm.EPOCH + cm.ACCEPT_SHOWN in events(case, cm.ACCEPTS)

    # The select itself came in the epoch before, so that dump waits too.
    select = max(case.model.selected)
    assert select < boundary - cm.LEAD
    earlier = cm.boundary(cm.epoch_of(select))
    waited = select < earlier + cm.ACCEPT_CYCLE
    assert (earlier + cm.ACCEPT_SHOWN not in events(case, cm.ACCEPTS)) == waited


def test_ring_writes_leave_counts_unsure():
    case = gen_vectors.regions()
    rings = [offset for offset, address, data in case.ringops]
    unsure = [offset for offset, kind, flag in case.model.stats if flag]
    assert unsure
    for offset in unsure:
        assert any(ring <= offset <= ring + cm.RING_REACH + cm.UPDATE_SHOWN for ring in rings)


def test_file_lists_the_events(tmp_path):
    case, boundary = tracking_case(18)
    case.write_files(str(tmp_path))
    path = os.path.join(str(tmp_path), "tstat", "exp_tstat.hex")
    words = vector_files.read_words(path, gen_vectors.TSTAT_DIGITS)
    listed = [(word >> 8, (word >> 4) & 0xF, word & 0xF) for word in words]
    expected = [(offset, kind, int(unsure)) for offset, kind, unsure in case.model.stats
                if 0 < offset <= case.end]
    assert listed == expected
