import os
import re

import pytest

from model import c2c_model as cm
from model import coef_table

REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
IDLE = (0, 0, 0, 0)


def package_constants():
    with open(os.path.join(REPOSITORY, "rtl", "c2c_pkg.sv")) as handle:
        text = handle.read()
    return {name: int(value) for name, value in
            re.findall(r"localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;", text)}


def test_constants_match_package():
    constants = package_constants()
    for name in ("TAPS", "REACH", "L_OUT", "EPOCH", "K_TRK", "P_MIN", "P_MAX", "P_RESET"):
        assert getattr(cm, name) == constants[name], name


def make_model(pitch, par_flip=0):
    model = cm.C2CModel()
    for k, row in enumerate(coef_table.table(cm.TAPS)):
        model.ring_write(-100, cm.COEF_BASE + k, coef_table.row_word(row))
    model.ring_write(-100, cm.RECIPE_BASE + 1, cm.Recipe(16, 2048, 1, 9, 32).encode())
    model.ring_write(-100, cm.PITCH_BASE + 1, cm.to_pitch(pitch))
    model.ring_write(-100, cm.CTRL_ADDRESS, par_flip << 1)
    return model


class Driver:
    def __init__(self, model):
        self.model = model
        self.offset = 1

    def cycle(self, beat=IDLE, select=None):
        self.model.step(self.offset, [beat] * cm.LANES, select)
        self.offset += 1

    def row(self, beats, eol=True, first=0, started=None):
        sent = []
        for index in range(beats):
            if index == 1 and started is not None:
                started()
            pixels = [(first + 2 * index) % 4096, (first + 2 * index + 1) % 4096]
            sent.append(self.offset)
            self.cycle((1, int(index == 0), int(eol and index == beats - 1),
                        pixels[0] | (pixels[1] << 12)))
        return sent

    def idle(self, count):
        for _ in range(count):
            self.cycle()


def start(pitch, par_flip=0):
    driver = Driver(make_model(pitch, par_flip))
    driver.cycle(select=1)
    driver.idle(cm.LEAD)
    return driver


def results(driver, lane=0):
    return driver.model.lanes[lane].results


@pytest.mark.parametrize("pitch", [16.0, 17.0, 300.0, 301.0])
def test_trigger_and_drain_timing(pitch):
    driver = start(pitch)
    beats = driver.row(200)
    driver.idle(300)
    delay = int(pitch)
    wait = cm.delay_beats(delay)
    out = results(driver)
    assert len(out) == 200
    for pair, result in enumerate(out):
        if pair + wait < 200:
            assert result.offset == beats[pair + wait] + cm.L_OUT
            assert result.next_ok == 3
        else:
            assert result.offset == beats[-1] + 9 + pair - (200 - wait)
            assert result.next_ok == 0
    assert out[0].sol and out[-1].eol


@pytest.mark.parametrize("delay", [16, 17, 300, 301, 2047, 2048])
def test_latency_limit(delay):
    # from the beat carrying pixel m + P to the result beat carrying m
    wait = cm.delay_beats(delay)
    worst = max(wait - (m - 2 * (m // 2) + delay) // 2 for m in range(8))
    assert worst + cm.L_OUT <= 11


def test_rows_back_to_back_and_drain_overlap():
    driver = start(40.0)
    first = driver.row(100)
    second = driver.row(100, first=200)
    driver.idle(100)
    out = results(driver)
    assert [r.pixels[0] for r in out] == list(range(0, 400, 2))
    offsets = [r.offset for r in out]
    assert offsets == sorted(set(offsets))
    assert driver.model.lanes[0].truncated_pairs == 0


def test_short_gap_truncates_old_row():
    model = make_model(300.0)
    model.ring_write(-100, cm.PITCH_BASE + 2, cm.to_pitch(40.0))
    model.ring_write(-100, cm.RECIPE_BASE + 2, cm.Recipe(16, 2048, 1, 9, 32).encode())
    driver = Driver(model)
    driver.cycle(select=1)
    driver.idle(cm.LEAD)
    driver.row(400)
    driver.cycle(select=2)
    driver.idle(cm.LEAD)
    driver.row(100)
    driver.idle(400)
    lane = driver.model.lanes[0]
    assert lane.truncated_pairs > 0
    assert len(lane.results) == 500 - lane.truncated_pairs


def test_sol_without_eol_drains_from_the_next_row_start():
    driver = start(40.0)
    first = driver.row(60, eol=False)
    second = driver.row(60, first=120)
    driver.idle(100)
    out = results(driver)
    wait = cm.delay_beats(40)
    assert len(out) == 120
    assert out[59].eol == 1
    assert out[60 - wait].offset == second[0] + cm.L_OUT
    assert out[60].offset == second[wait] + cm.L_OUT


def test_dropped_beats_and_flags():
    driver = start(40.0)
    driver.cycle((1, 0, 0, 0x123123))
    driver.row(30)
    driver.cycle((1, 0, 0, 0x456456))
    driver.idle(80)
    lane = driver.model.lanes[0]
    assert lane.dropped_beats == 2
    assert len(lane.results) == 30
    triggered = 30 - cm.delay_beats(40)
    for pair, result in enumerate(lane.results):
        assert result.next_ok == (3 if pair < triggered else 0)
        if not result.next_ok:
            assert result.next == (0, 0)
        for bit in range(2):
            ok = 2 * pair + bit >= 40 + cm.TAPS // 2
            assert bool(result.prev_ok >> bit & 1) == ok
            if not ok:
                assert result.prev[bit] == 0


def test_parity_flip_marks_every_fourth_pixel():
    driver = start(40.0, par_flip=1)
    driver.row(120)
    driver.idle(120)
    for pair, result in enumerate(results(driver)):
        prev_taps = set()
        for bit in range(2):
            if result.prev_ok >> bit & 1:
                m = 2 * pair + bit
                prev_taps |= set(range(m - 40 - 2, m - 40 + 2))
        expected = pair % 2 == 0 or any(index % 4 == 0 for index in prev_taps)
        assert result.perr == int(expected)


def test_region_switch_pulse_and_epoch_pulses():
    driver = start(40.0)
    sent = driver.row(100)
    driver.idle(200)
    pulses = driver.model.pulses
    switch = [p for p in pulses if p.offset == sent[0] + cm.K_TRK]
    assert switch and switch[0].region == 1 and switch[0].pitch == cm.to_pitch(40.0)
    epochs = [p.offset for p in pulses if (p.offset - cm.K_TRK - cm.FIRST_BOUNDARY) % cm.EPOCH == 0]
    assert epochs == list(range(64, driver.offset, 64))


def test_reach_rule():
    driver = start(40.0)
    model = driver.model
    table = coef_table.table(cm.TAPS)

    def updates():
        # two updates as the tracker would broadcast them
        for boundary, pitch in ((126, 43.0), (190, 42.0)):
            model.pending[boundary] = cm.Active(cm.to_pitch(pitch), table[0],
                                                model.active.generation, model.active.region)

    sent = driver.row(300, started=updates)
    driver.idle(100)
    wait = cm.delay_beats(40)
    for pair, result in enumerate(results(driver)[:300 - wait]):
        trigger = sent[pair + wait]
        if 126 <= trigger < 190:
            assert (result.next_ok, result.prev_ok, result.next, result.prev) == (0, 0, (0, 0), (0, 0))
        else:
            assert result.next_ok == 3
    assert model.dumps[2][0][3] == 0
    assert model.dumps[3][0][3] > 0
