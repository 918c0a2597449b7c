import json
import re
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[1] / "scripts" / "power_report.py"

LIBERTY = """library(fakeram_test) {
    voltage_unit : "1V";
    leakage_power_unit : "1uW";
    capacitive_load_unit (1,pf);
    cell(fakeram_test) {
        pin(clk) {
            direction : input;
            internal_power() {
                rise_power(scalar) { values ("1.0, 1.0") }
                fall_power(scalar) { values ("1.0, 1.0") }
            }
        }
        pin(ce_in) {
            direction : input;
            internal_power() {
                rise_power(scalar) { values ("0.01, 0.01") }
                fall_power(scalar) { values ("0.01, 0.01") }
            }
        }
        bus(wd_in) {
            direction : input;
            internal_power() {
                rise_power(scalar) { values ("0.01, 0.01") }
                fall_power(scalar) { values ("0.01, 0.01") }
            }
        }
        cell_leakage_power : 100.0;
    }
}
"""

# instance, cell, internal, switching, leakage
ROWS = [
    ("u_mem/u_bank.u_mem", "fakeram_test", 1.001e-3, 2e-6, 1e-4),
    ("clkbuf_0_clk", "BUFx4_ASAP7_75t_R", 4e-6, 6e-6, 1e-9),
    ("u_ctl/u_icg.u_cell", "ICGx2_ASAP7_75t_R", 1e-6, 1e-6, 3e-10),
    ("u_unit/q[0]$_DFF_P_", "SDFHx1_ASAP7_75t_R", 5e-7, 0.0, 3e-10),
    ("u_unit/q[1]$_DFF_P_", "SDFHx1_ASAP7_75t_R", 7e-7, 1e-8, 3e-10),
    ("u_unit/_1_", "AND2x2_ASAP7_75t_R", 1e-7, 1e-7, 1e-10),
    ("FILLER_0_1", "FILLER_ASAP7_75t_R", 0.0, 0.0, 0.0),
]

ACTIVITY = {
    "clk": (2e9, 0.5),
    "u_mem.u_bank.u_mem.clk": (1e9, 0.25),
    "u_mem.u_bank.u_mem.ce_in": (1e8, 0.125),
    "u_mem.u_bank.u_mem.wd_in[0]": (1e9, 0.5),
    "u_unit.q[0]$_DFF_P_.CLK": (2e9, 0.5),
    "u_unit.q[0]$_DFF_P_.D": (0, 0),
    "u_unit.q[0]$_DFF_P_.QN": (0, 1),
    "u_unit.q[0]$_DFF_P_.SI": (0, 0),
    "u_unit.q[1]$_DFF_P_.CLK": (2e9, 0.5),
    "u_unit.q[1]$_DFF_P_.D": (1e7, 0.5),
    "u_unit.q[1]$_DFF_P_.QN": (1e7, 0.5),
    "u_unit.q[1]$_DFF_P_.SI": (0, 0),
}


def total_mw(kind):
    rows = [row for row in ROWS if kind(row)]
    return sum(internal + switching + leakage for _, _, internal, switching, leakage in rows) * 1e3


def build_case(folder):
    run = folder / "t_lane"
    (run / "power").mkdir(parents=True)
    (run / "activity").mkdir()
    (run / "power" / "macro0.lib").write_text(LIBERTY)
    lines = ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"]
    for name, cell, internal, switching, leakage in ROWS:
        lines.append("\t".join([name, cell, repr(internal), repr(switching), repr(leakage),
                                repr(internal + switching + leakage)]))
    (run / "power" / "instances.tsv").write_text("\n".join(lines) + "\n")
    activity = []
    for name, (density, duty) in ACTIVITY.items():
        escaped = re.sub(r"([\[\]$])", r"\\\1", name)
        activity.append(f'set "::so::activity({escaped})" {{{density:g} {duty:g}}}')
    activity.append("foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity] {")
    activity.append("}")
    (run / "activity" / "activity.tcl").write_text("\n".join(activity) + "\n")

    fixed_mw = 2.0
    bank = total_mw(lambda row: row[1] == "fakeram_test")
    clock = total_mw(lambda row: row[0] == "clkbuf_0_clk" or row[1].startswith("ICG"))
    registers = total_mw(lambda row: row[1].startswith("SDF"))
    logic = total_mw(lambda row: row[1].startswith(("AND", "FILLER")))
    figures = {
        "power_mw": bank + fixed_mw + clock + registers + logic,
        "internal_power_mw": sum(row[2] for row in ROWS) * 1e3,
        "switching_power_mw": sum(row[3] for row in ROWS) * 1e3,
        "leakage_power_mw": sum(row[4] for row in ROWS) * 1e3,
        "clock_power_mw": clock,
        "sequential_power_mw": registers,
        "combinational_power_mw": logic,
        "macro_power_mw": bank + fixed_mw,
        "workload_ns": 1000.0,
        "period_clk_ns": 1.0,
    }
    (run / "report.json").write_text(json.dumps({"name": "t_lane", "top": "t_lane", "figures": figures}))
    limits = folder / "limits"
    limits.mkdir()
    (limits / "t_lane.limits.toml").write_text("[power]\nmacro_mw = { fakeram_test = 2.0 }\n")
    return run, limits


def generate(run, limits, output):
    return subprocess.run([sys.executable, str(SCRIPT), str(run), "--limits-dir", str(limits),
                           "--goals-dir", str(limits), "--source", "test runs", "--output", str(output)],
                          capture_output=True, text=True)


def figure(report, label):
    for line in report.splitlines():
        if line.startswith(label):
            return [float(value.rstrip("%")) for value in line[len(label):].split()]
    raise AssertionError(f"no line {label!r} in the report")


def test_sums(tmp_path):
    run, limits = build_case(tmp_path)
    output = tmp_path / "report.txt"
    result = generate(run, limits, output)
    assert result.returncode == 0, result.stderr
    report = output.read_text()
    assert report.startswith("Generated by scripts/power_report.py from the test runs (t_lane).")

    assert figure(report, "banks, clock pin internal") == [1.0]
    assert figure(report, "banks, other pins internal") == [0.001]
    assert figure(report, "banks, fixed from limits") == [2.0]
    assert abs(figure(report, "total")[0] - json.loads((run / "report.json").read_text())["figures"]["power_mw"]) < 1e-3
    assert figure(report, "u_unit")[2] == round(total_mw(lambda row: row[1].startswith("SDF")), 3)

    # Clock runs half the time and ce_in is high an eighth of it, so a quarter of the edges take an access.
    bank = figure(report, "u_mem/u_bank.u_mem")
    assert bank[:3] == [50.0, 12.5, 25.0]
    assert "bus pins (addr_in, wd_in) would add 0.010 mW" in report


def test_truncated_table_fails(tmp_path):
    run, limits = build_case(tmp_path)
    table = run / "power" / "instances.tsv"
    text = table.read_text()
    table.write_text(text[: text.rindex("\t")])
    output = tmp_path / "report.txt"
    result = generate(run, limits, output)
    assert result.returncode == 1
    assert "cannot parse" in result.stderr
    assert not output.exists()


def test_missing_figure_fails(tmp_path):
    run, limits = build_case(tmp_path)
    report = json.loads((run / "report.json").read_text())
    del report["figures"]["clock_power_mw"]
    (run / "report.json").write_text(json.dumps(report))
    result = generate(run, limits, tmp_path / "report.txt")
    assert result.returncode == 1
    assert "figure clock_power_mw missing" in result.stderr


def test_split_that_disagrees_with_signoff_fails(tmp_path):
    run, limits = build_case(tmp_path)
    report = json.loads((run / "report.json").read_text())
    report["figures"]["clock_power_mw"] += 0.5
    (run / "report.json").write_text(json.dumps(report))
    result = generate(run, limits, tmp_path / "report.txt")
    assert result.returncode == 1
    assert "clock_power_mw" in result.stderr


def test_missing_activity_fails(tmp_path):
    run, limits = build_case(tmp_path)
    activity = run / "activity" / "activity.tcl"
    activity.write_text("".join(line for line in activity.read_text().splitlines(True) if ".ce_in)" not in line))
    result = generate(run, limits, tmp_path / "report.txt")
    assert result.returncode == 1
    assert "ce_in" in result.stderr
