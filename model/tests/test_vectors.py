import filecmp
import os
import shutil

import pytest

from model import c2c_model as cm
from model import gen_vectors
from model import vector_files

FILES = ["config.hex", "stim.hex", "exp_lane0.hex", "exp_lane1.hex", "exp_lane2.hex",
         "exp_lane3.hex", "exp_trk.hex", "ringops.hex"]
NAMES = sorted(gen_vectors.SCENARIOS)


def folder(name):
    return os.path.join(gen_vectors.CASES, name)


@pytest.mark.parametrize("name", NAMES)
def test_files_parse_and_agree(name):
    for file_name in FILES:
        with open(os.path.join(folder(name), file_name)) as handle:
            assert handle.readline() == gen_vectors.header(name)
    assert vector_files.check_case(folder(name)) == []


@pytest.mark.parametrize("name", NAMES)
def test_run_length(name):
    case = vector_files.read_case(folder(name))
    assert case["trk"][-1][0] <= 30000
    for lane in case["lanes"]:
        assert not lane or lane[-1][0] < case["trk"][-1][0]


def test_total_length():
    assert sum(vector_files.read_case(folder(name))["trk"][-1][0] for name in NAMES) < 140000


@pytest.mark.parametrize("change", ["data", "offset", "pulse"])
def test_check_finds_a_wrong_expectation(tmp_path, change):
    copy = tmp_path / "workload"
    shutil.copytree(folder("workload"), copy)
    name = "exp_trk.hex" if change == "pulse" else "exp_lane2.hex"
    path = copy / name
    lines = path.read_text().splitlines()
    line = lines[300 if change != "pulse" else 3]
    if change == "data":
        line = line[:-1] + "%X" % (int(line[-1], 16) ^ 1)
    elif change == "offset":
        line = "%08X" % (int(line[:8], 16) + 1) + line[8:]
    else:
        line = "%08X" % (int(line[:8], 16) + 64) + line[8:]
    lines[300 if change != "pulse" else 3] = line
    path.write_text("\n".join(lines) + "\n")
    assert vector_files.check_case(str(copy)) != []


@pytest.mark.parametrize("name", ["workload", "gaps"])
def test_generation_is_reproducible(tmp_path, name):
    case = gen_vectors.SCENARIOS[name]()
    case.write_files(str(tmp_path))
    for file_name in FILES:
        assert filecmp.cmp(str(tmp_path / name / file_name), os.path.join(folder(name), file_name),
                           shallow=False), file_name


def test_stimulus_layout():
    case = vector_files.read_case(folder("gaps"))
    selects = [offset for offset, (beats, select) in enumerate(case["stim"], 1) if select]
    assert selects
    sols = [offset for offset, (beats, select) in enumerate(case["stim"], 1) if beats[1][1]]
    for offset, (beats, select) in enumerate(case["stim"], 1):
        assert len({beat[1] for beat in beats}) == 1
    assert all(not any(s <= sol < s + cm.LEAD for sol in sols) for s in selects)


def test_regions_switch_at_every_offset():
    case = gen_vectors.regions()
    offsets = {(switch - cm.FIRST_BOUNDARY) % cm.EPOCH for switch in case.model.switches}
    assert offsets == set(range(cm.EPOCH))
    assert any(new is not None for measured, pitch, new, sums in case.model.steps)
