import argparse
import json
import math
import re
import statistics
import sys
import tomllib
from pathlib import Path


class ReportError(Exception):
    pass


FIGURES = (
    "power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
    "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
    "macro_power_mw", "workload_ns",
)
TABLE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

REGISTER_CELL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
GATE_CELL = re.compile(r"^ICG")
PHYSICAL_CELL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
CLOCK_BUFFER_NAME = re.compile(r"(^|/)(clkbuf_|clk_trunk_|clk_register_delay|clk_sram_)|_clock_buffer$|clock_branch$")

ACTIVITY_LINE = re.compile(r'^set "::so::activity\((?P<name>.+)\)" \{(?P<density>\S+) (?P<duty>\S+)\}$')

# Agreement asked of our split with sign-off's own power figures.
TOLERANCE_MW = 0.005
TOLERANCE_SHARE = 0.002

# REGISTER GATE CANDIDATES
# Each group is gated by c2c_icg instances on the listed enable registers. A
# load goes to exactly one of the group's slots, so the edges kept are the
# enables' high time spread over the slots. A group without enables is only
# bounded by the most active bit of its registers.
LANE_GROUPS = [
    {"name": "line buffer near ring slots", "match": r"^u_linebuf/near_(data|tag)\[",
     "enables": [f"u_linebuf/near_ret_q[{i}]$_SDFF_PP0_" for i in range(4)], "slots": 8},
    {"name": "line buffer far ring slots", "match": r"^u_linebuf/far_(data|tag)\[",
     "enables": [f"u_linebuf/far_ret_q[{i}]$_SDFF_PP0_" for i in range(4)], "slots": 8},
    {"name": "broadcast shadow registers", "match": r"^u_coef/shadow_",
     "enables": ["u_coef/load_q$_SDFF_PP0_"], "slots": 1},
    {"name": "active coefficient and pitch", "match": r"^u_coef/active_(coef|pitch|round)",
     "enables": ["u_coef/epoch_q$_SDFF_PP0_"], "slots": 1},
    {"name": "region hold registers", "match": r"^u_coef/held_", "enables": [], "slots": 1},
    {"name": "broadcast capture registers", "match": r"^u_coef/(coef|pitch|round|gen)_q", "enables": [], "slots": 1},
]
TOP_GROUPS = [
    {"name": "sum receive stations", "match": r"^u_trk_sum/(first|second)_(lo|mid|hi|count|gen|perr)\[",
     "enables": [f"u_trk_sum/{stage}_valid[{i}]$_SDFF_PP0_" for stage in ("first", "second") for i in range(4)],
     "slots": 8},
    {"name": "broadcast stations", "match": r"^u_trk_coef/(g_lane\[\d+\]\.u_bcast_lane|u_bcast_near|u_bcast_copy)/data_out",
     "enables": [], "slots": 1},
    {"name": "coefficient row hold", "match": r"^u_trk_coef/(hold_load|row_desc|read_desc)\[", "enables": [], "slots": 1},
    {"name": "region and recipe registers", "match": r"^u_trk_region/.*(recipe|pitch|_id|_gen)\[", "enables": [], "slots": 1},
]


def fail(message):
    raise ReportError(message)


def read_report(folder):
    path = folder / "report.json"
    if not path.is_file():
        fail(f"{path}: missing")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        fail(f"{path}: {error}")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        fail(f"{path}: no figures")
    for key in FIGURES:
        if not isinstance(figures.get(key), (int, float)):
            fail(f"{path}: figure {key} missing")
    period = figures.get("period_clk_ns", figures.get("period_ns"))
    if not isinstance(period, (int, float)):
        fail(f"{path}: figure period_clk_ns missing")
    for key in ("name", "top"):
        if not isinstance(report.get(key), str):
            fail(f"{path}: field {key} missing")
    return report, float(period)


def read_instances(folder):
    path = folder / "power" / "instances.tsv"
    if not path.is_file():
        fail(f"{path}: missing")
    rows = []
    with path.open() as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != TABLE_HEADER:
            fail(f"{path}: header is not {' '.join(TABLE_HEADER)}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or not line.endswith("\n"):
                fail(f"{path}:{number}: cannot parse {line.strip()!r}")
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                fail(f"{path}:{number}: cannot parse {line.strip()!r}")
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                fail(f"{path}:{number}: total is not the sum of its parts")
            rows.append({"name": fields[0], "cell": fields[1], "internal": internal,
                         "switching": switching, "leakage": leakage, "total": total})
    if not rows:
        fail(f"{path}: no instances")
    return rows


def read_activity(folder):
    path = folder / "activity" / "activity.tcl"
    if not path.is_file():
        fail(f"{path}: missing")
    activity = {}
    with path.open() as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("foreach"):
                break
            found = ACTIVITY_LINE.match(line)
            if not found:
                fail(f"{path}:{number}: cannot parse {line!r}")
            name = re.sub(r"\\(.)", r"\1", found["name"])
            try:
                activity[name] = (float(found["density"]), float(found["duty"]))
            except ValueError:
                fail(f"{path}:{number}: cannot parse {line!r}")
    if not activity:
        fail(f"{path}: no activity")
    return activity


def read_fixed_macro_power(limits_dir, level):
    path = limits_dir / f"{level}.limits.toml"
    if not path.is_file():
        fail(f"{path}: missing")
    try:
        limits = tomllib.loads(path.read_text())
    except tomllib.TOMLDecodeError as error:
        fail(f"{path}: {error}")
    fixed = limits.get("power", {}).get("macro_mw")
    if not isinstance(fixed, dict):
        fail(f"{path}: no [power] macro_mw")
    return {cell: float(value) for cell, value in fixed.items()}


# LIBERTY
def liberty_groups(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    root = {"kind": "root", "args": [], "attrs": {}, "children": []}
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            stack.pop()
            if not stack:
                fail("unbalanced braces")
            index += 1
            continue
        if index + 1 < len(tokens) and tokens[index + 1] == "(":
            close = tokens.index(")", index)
            args = [item.strip('"') for item in tokens[index + 2:close] if item != ","]
            after = tokens[close + 1] if close + 1 < len(tokens) else ";"
            if after == "{":
                group = {"kind": token, "args": args, "attrs": {}, "children": []}
                stack[-1]["children"].append(group)
                stack.append(group)
                index = close + 2
            else:
                stack[-1]["attrs"][token] = args
                index = close + 2 if after == ";" else close + 1
            continue
        if index + 1 < len(tokens) and tokens[index + 1] == ":":
            end = index + 2
            while end < len(tokens) and tokens[end] not in (";", "}"):
                end += 1
            stack[-1]["attrs"][token] = " ".join(item.strip('"') for item in tokens[index + 2:end])
            index = end + 1 if end < len(tokens) and tokens[end] == ";" else end
            continue
        index += 1
    if len(stack) != 1:
        fail("unbalanced braces")
    return root


def constant_energy(group, what):
    values = []
    for table in group["children"]:
        if table["kind"] in ("rise_power", "fall_power"):
            listed = table["attrs"].get("values")
            if listed is None:
                fail(f"{what}: {table['kind']} without values")
            for item in listed:
                values += [float(value) for value in item.split(",") if value.strip()]
    if not values:
        fail(f"{what}: internal_power without rise or fall power")
    if max(values) - min(values) > 1e-9 * max(1.0, abs(max(values))):
        fail(f"{what}: internal power depends on slew or load, which this report does not model")
    return values[0]


def read_macro_liberty(path):
    root = liberty_groups(path.read_text())
    libraries = [group for group in root["children"] if group["kind"] == "library"]
    if len(libraries) != 1:
        fail(f"{path}: expected one library group")
    library = libraries[0]
    voltage = re.fullmatch(r"([\d.]+)\s*(mV|V)", library["attrs"].get("voltage_unit", ""))
    capacitance = library["attrs"].get("capacitive_load_unit")
    leakage_unit = re.fullmatch(r"([\d.]+)\s*(nW|uW|mW|W)", library["attrs"].get("leakage_power_unit", ""))
    if not voltage or not capacitance or not leakage_unit:
        fail(f"{path}: voltage_unit, capacitive_load_unit or leakage_power_unit missing")
    volts = float(voltage[1]) * {"mV": 1e-3, "V": 1.0}[voltage[2]]
    farads = float(capacitance[0]) * {"ff": 1e-15, "pf": 1e-12}[capacitance[1].lower()]
    watts = float(leakage_unit[1]) * {"nW": 1e-9, "uW": 1e-6, "mW": 1e-3, "W": 1.0}[leakage_unit[2]]
    joules = volts * volts * farads
    cells = {}
    for cell in (group for group in library["children"] if group["kind"] == "cell"):
        name = cell["args"][0]
        pins = {}
        for pin in cell["children"]:
            if pin["kind"] not in ("pin", "bus"):
                continue
            powers = [group for group in pin["children"] if group["kind"] == "internal_power"]
            if not powers:
                continue
            energies = {constant_energy(group, f"{path}: {name}/{pin['args'][0]}") for group in powers}
            if len(energies) != 1:
                fail(f"{path}: {name}/{pin['args'][0]} has state-dependent internal power")
            pins[pin["args"][0]] = (energies.pop() * joules, pin["kind"])
        if "cell_leakage_power" not in cell["attrs"]:
            fail(f"{path}: {name} has no cell_leakage_power")
        cells[name] = {"pins": pins, "leakage": float(cell["attrs"]["cell_leakage_power"]) * watts}
    return cells


# CLASSIFICATION
def unit_of(name):
    if "/" in name:
        return name.split("/", 1)[0]
    if re.match(r"u_\w+\.", name):
        return name.split(".", 1)[0]
    if name.startswith("u_"):
        return name
    return "(top level)"


def kind_of(row, macros, partitions):
    cell = row["cell"]
    if cell in macros:
        return "bank"
    if cell in partitions:
        return "partition"
    if GATE_CELL.match(cell):
        return "clock gate"
    if CLOCK_BUFFER_NAME.search(row["name"]):
        return "clock buffer"
    if REGISTER_CELL.match(cell):
        return "register"
    if PHYSICAL_CELL.match(cell):
        return "physical"
    return "combinational"


def activity_of(activity, instance, pin):
    key = f"{instance.replace('/', '.')}.{pin}"
    if key not in activity:
        fail(f"no activity for {key}")
    return activity[key]


def macro_pins(activity, instance):
    prefix = instance.replace("/", ".") + "."
    pins = {}
    for key, value in activity.items():
        if key.startswith(prefix) and "." not in key[len(prefix):]:
            pins[key[len(prefix):]] = value
    if not pins:
        fail(f"no activity for the pins of {instance}")
    return pins


# ONE RUN
class Run:
    def __init__(self, folder, limits_dir, clock):
        self.folder = folder
        self.report, self.period = read_report(folder)
        self.level = self.report["name"]
        self.top = self.report["top"]
        self.figures = self.report["figures"]
        self.rows = read_instances(folder)
        self.activity = read_activity(folder)
        self.fixed = read_fixed_macro_power(limits_dir, self.level)
        if clock not in self.activity:
            fail(f"{folder}: no activity for the clock port {clock}")
        self.clock_density = self.activity[clock][0]
        if self.clock_density <= 0:
            fail(f"{folder}: clock port {clock} does not toggle")
        self.libraries = {}
        for path in sorted((folder / "power").glob("macro*.lib")):
            head = path.read_text(errors="replace")[:4000]
            name = re.search(r"library\s*\(\s*(\w+)\s*\)", head)
            if name and name[1] in self.fixed:
                self.libraries.update(read_macro_liberty(path))
        for cell in self.fixed:
            if cell not in self.libraries and any(row["cell"] == cell for row in self.rows):
                fail(f"{folder}: no Liberty for macro {cell} in power/")
        self.partitions = {}

    def attach(self, runs):
        cells = {row["cell"] for row in self.rows}
        for cell in sorted(cells):
            if cell in self.fixed or "_ASAP7_" in cell:
                continue
            matches = [run for run in runs if run.top == cell and math.isclose(run.period, self.period, abs_tol=1e-4)]
            if not matches:
                fail(f"{self.level}: partition {cell} needs the run of {cell} at {self.period} ns")
            if len(matches) > 1:
                fail(f"{self.level}: more than one run of {cell} at {self.period} ns")
            self.partitions[cell] = matches[0]

    def analyse(self):
        self.kinds = {}
        self.units = {}
        self.banks = []
        flops = []
        gates = []
        for row in self.rows:
            kind = kind_of(row, self.libraries, self.partitions)
            row["kind"] = kind
            row["unit"] = unit_of(row["name"])
            power = row["total"] * 1e3
            if kind == "partition":
                power = self.partitions[row["cell"]].figures["power_mw"]
            elif kind == "bank":
                power += self.fixed[row["cell"]]
                self.banks.append(self.bank(row))
            elif kind == "register":
                flops.append(row)
            elif kind == "clock gate":
                gates.append(row)
            self.kinds[kind] = self.kinds.get(kind, 0.0) + power
            by_unit = self.units.setdefault(row["unit"], {})
            by_unit[kind] = by_unit.get(kind, 0.0) + power
        self.gates = gates
        self.check_totals()
        self.clock_energy = self.flop_clock_energy(flops)
        self.flops = flops

    def bank(self, row):
        cell = self.libraries[row["cell"]]
        pins = macro_pins(self.activity, row["name"])
        for needed in ("clk", "ce_in"):
            if needed not in pins:
                fail(f"no activity for {row['name']}.{needed}")
        if "clk" not in cell["pins"]:
            fail(f"{row['cell']}: Liberty gives no internal power on clk")
        clock_w = pins["clk"][0] * cell["pins"]["clk"][0]
        single_w = 0.0
        bus_w = 0.0
        for pin, (density, _) in pins.items():
            base = pin.split("[", 1)[0]
            if pin == "clk" or base not in cell["pins"]:
                continue
            energy, group = cell["pins"][base]
            if group == "bus":
                bus_w += density * energy
            else:
                single_w += density * energy
        # The power run may leave out the internal power that Liberty gives on bus groups.
        tolerance = 1e-3 * row["internal"] + 1e-9
        with_bus = abs(clock_w + single_w + bus_w - row["internal"])
        without_bus = abs(clock_w + single_w - row["internal"])
        if with_bus <= tolerance and with_bus <= without_bus:
            other_w, uncharged_w, accounting = single_w + bus_w, 0.0, "all pins"
        elif without_bus <= tolerance:
            other_w, uncharged_w, accounting = single_w, bus_w, "single pins only"
        else:
            fail(f"{row['name']}: Liberty and activity give {(clock_w + single_w) * 1e3:.4f} mW internal without "
                 f"bus pins and {(clock_w + single_w + bus_w) * 1e3:.4f} mW with them, "
                 f"the power run {row['internal'] * 1e3:.4f} mW")
        derived = clock_w + other_w
        if abs(cell["leakage"] - row["leakage"]) > 1e-3 * cell["leakage"] + 1e-12:
            fail(f"{row['name']}: Liberty leakage differs from the power run")
        return {
            "name": row["name"], "cell": row["cell"], "unit": unit_of(row["name"]),
            "clock_mw": row["internal"] * 1e3 * clock_w / derived if derived else 0.0,
            "other_mw": row["internal"] * 1e3 * other_w / derived if derived else 0.0,
            "switching_mw": row["switching"] * 1e3,
            "leakage_mw": row["leakage"] * 1e3,
            "fixed_mw": self.fixed[row["cell"]],
            "clock_share": pins["clk"][0] / self.clock_density,
            "ce_share": pins["ce_in"][1],
            "edge_pj": cell["pins"]["clk"][0] * 1e12,
            "accounting": accounting,
            "uncharged_mw": uncharged_w * 1e3,
        }

    def check_totals(self):
        figures = self.figures
        checks = [
            ("power_mw", sum(self.kinds.values())),
            ("clock_power_mw", self.kinds.get("clock buffer", 0.0) + self.kinds.get("clock gate", 0.0)),
            ("sequential_power_mw", self.kinds.get("register", 0.0)),
            ("combinational_power_mw", self.kinds.get("combinational", 0.0) + self.kinds.get("physical", 0.0)),
            ("macro_power_mw", self.kinds.get("bank", 0.0) + self.kinds.get("partition", 0.0)),
        ]
        for key, ours in checks:
            theirs = figures[key]
            if abs(ours - theirs) > TOLERANCE_MW + 1e-4 * abs(theirs):
                fail(f"{self.level}: the instances give {ours:.4f} mW for {key}, sign-off {theirs:.4f} mW")

    def flop_clock_energy(self, flops):
        # Flops whose data, output and scan input never toggle show the clock pin's own energy.
        samples = {}
        for row in flops:
            clock = activity_of(self.activity, row["name"], "CLK")[0]
            quiet = all(self.activity.get(f"{row['name'].replace('/', '.')}.{pin}", (1.0, 0))[0] == 0
                        for pin in ("D", "QN", "SI"))
            if clock > 0 and quiet:
                samples.setdefault(row["cell"], []).append(row["internal"] / clock)
        energy = {cell: statistics.median(values) for cell, values in samples.items()}
        self.energy_samples = {cell: len(values) for cell, values in samples.items()}
        for row in flops:
            if row["cell"] not in energy:
                clock = activity_of(self.activity, row["name"], "CLK")[0]
                if clock > 0:
                    energy[row["cell"]] = min(energy.get(row["cell"], math.inf), row["internal"] / clock)
        return energy

    def flop_clock_mw(self, row):
        clock = activity_of(self.activity, row["name"], "CLK")[0]
        return self.clock_energy.get(row["cell"], 0.0) * clock * 1e3, clock

    @property
    def is_lane(self):
        return not self.partitions and self.top != "susak_c2c"


# ESTIMATES
def gate_power_mw(run, runs):
    sources = [run] + [part for part in run.partitions.values()]
    for source in sources:
        if source.gates:
            return max(row["total"] for row in source.gates) * 1e3, source.level
    fail(f"{run.level}: no clock gate in this run or its partitions to take a gate's power from")


def register_groups(run, groups):
    results = []
    for group in groups:
        pattern = re.compile(group["match"])
        members = [row for row in run.flops if pattern.search(row["name"])]
        if not members:
            fail(f"{run.level}: no registers match the group {group['name']}")
        clock_mw = 0.0
        edges = 0.0
        changes = 0.0
        for row in members:
            power, clock = run.flop_clock_mw(row)
            clock_mw += power
            edges += clock
            quiet = run.activity.get(f"{row['name'].replace('/', '.')}.QN")
            if quiet is None:
                fail(f"no activity for {row['name']}.QN")
            if clock > 0:
                changes = max(changes, 2 * quiet[0] / clock)
        clock_share = edges / len(members) / run.clock_density
        if group["enables"]:
            high = 0.0
            for enable in group["enables"]:
                high += 1.0 - activity_of(run.activity, enable, "QN")[1]
            kept = min(1.0, high / group["slots"] / clock_share) if clock_share > 0 else 0.0
            basis = "enable"
        else:
            kept = min(1.0, changes)
            basis = "bound"
        results.append({"name": group["name"], "count": len(members), "clock_mw": clock_mw,
                        "clock_share": clock_share, "kept": kept, "basis": basis,
                        "gates": max(1, group["slots"]), "saving_mw": clock_mw * (1.0 - kept)})
    return results


def estimate(run, runs):
    gate_mw, gate_source = gate_power_mw(run, runs)
    result = {"gate_mw": gate_mw, "gate_source": gate_source}
    banks = []
    for bank in run.banks:
        kept = min(1.0, bank["ce_share"] / bank["clock_share"]) if bank["clock_share"] > 0 else 0.0
        banks.append((bank, kept, bank["clock_mw"] * (1.0 - kept)))
    gross = sum(saving for _, _, saving in banks)
    result["banks"] = banks
    result["bank_saving"] = gross - gate_mw * len(banks)
    groups = register_groups(run, LANE_GROUPS if run.is_lane else TOP_GROUPS)
    result["groups"] = groups
    result["register_saving"] = sum(group["saving_mw"] for group in groups) - gate_mw * sum(
        group["gates"] for group in groups)

    bank_buffers = 0.0
    for bank, kept, _ in banks:
        for row in run.rows:
            if row["name"] == bank["name"] + "_clock_buffer":
                bank_buffers += row["total"] * 1e3 * (1.0 - kept)
    total_flop_clock = sum(run.flop_clock_mw(row)[0] for row in run.flops)
    leaves = sum(row["total"] * 1e3 for row in run.rows if row["kind"] == "clock buffer" and "clkbuf_leaf_" in row["name"])
    share = sum(group["saving_mw"] for group in groups) / total_flop_clock if total_flop_clock else 0.0
    result["bank_buffers"] = bank_buffers
    result["leaves"] = leaves
    result["leaf_share"] = share
    result["tree_saving"] = bank_buffers + leaves * share
    result["own_saving"] = result["bank_saving"] + result["register_saving"] + result["tree_saving"]
    return result


# OUTPUT
def grade(run):
    return f"{1.0 / run.period:.1f} GHz"


def table(lines, header, rows, widths):
    lines.append("  ".join(text.ljust(width) if index == 0 else text.rjust(width)
                           for index, (text, width) in enumerate(zip(header, widths))))
    for row in rows:
        lines.append("  ".join(text.ljust(width) if index == 0 else text.rjust(width)
                               for index, (text, width) in enumerate(zip(row, widths))))
    lines.append("")


def number(value, digits=3):
    return f"{value:.{digits}f}"


def kind_rows(run):
    banks = run.banks
    rows = [
        ("banks, clock pin internal", sum(bank["clock_mw"] for bank in banks)),
        ("banks, other pins internal", sum(bank["other_mw"] for bank in banks)),
        ("banks, output switching", sum(bank["switching_mw"] for bank in banks)),
        ("banks, leakage", sum(bank["leakage_mw"] for bank in banks)),
        ("banks, fixed from limits", sum(bank["fixed_mw"] for bank in banks)),
        ("hardened partitions", run.kinds.get("partition", 0.0)),
        ("clock gates", run.kinds.get("clock gate", 0.0)),
        ("clock buffers", run.kinds.get("clock buffer", 0.0)),
        ("registers", run.kinds.get("register", 0.0)),
        ("combinational", run.kinds.get("combinational", 0.0) + run.kinds.get("physical", 0.0)),
    ]
    rows.append(("total", sum(value for _, value in rows)))
    return rows


def unit_rows(run):
    rows = []
    for unit in sorted(run.units):
        kinds = run.units[unit]
        rows.append((unit, kinds.get("bank", 0.0) + kinds.get("partition", 0.0),
                     kinds.get("clock gate", 0.0) + kinds.get("clock buffer", 0.0),
                     kinds.get("register", 0.0),
                     kinds.get("combinational", 0.0) + kinds.get("physical", 0.0)))
    return rows


def write_level(lines, run, before):
    lines.append(f"{run.level} ({run.top}, clk {run.period:g} ns, {grade(run)}, workload {run.figures['workload_ns']:.0f} ns)")
    lines.append("=" * len(lines[-1]))
    lines.append("")
    lines.append(f"Sign-off power: {run.figures['power_mw']:.2f} mW.")
    if run.partitions:
        for cell, part in run.partitions.items():
            count = sum(1 for row in run.rows if row["cell"] == cell)
            lines.append(f"Each of the {count} {cell} instances counts with the {part.figures['power_mw']:.2f} mW "
                         f"of its own run {part.level}.")
    uncharged = sum(bank["uncharged_mw"] for bank in run.banks)
    if uncharged:
        lines.append(f"The power run charged internal power on the SRAMs' single pins only. The Liberty's bus pins "
                     f"(addr_in, wd_in) would add {uncharged:.3f} mW at this activity, which sign-off's figure leaves out.")
    lines.append("")

    lines.append("By kind (mW)")
    lines.append("")
    after = kind_rows(run)
    if before:
        previous = dict(kind_rows(before))
        table(lines, ["kind", "before", "after", "change"],
              [(name, number(previous[name]), number(value), number(value - previous[name])) for name, value in after],
              [28, 9, 9, 9])
    else:
        table(lines, ["kind", "mW"], [(name, number(value)) for name, value in after], [28, 9])

    lines.append("By unit (mW)")
    lines.append("")
    rows = unit_rows(run)
    if before:
        previous = {row[0]: sum(row[1:]) for row in unit_rows(before)}
        table(lines, ["unit", "macros", "clock", "registers", "comb", "total", "before"],
              [(row[0], *(number(value) for value in row[1:]), number(sum(row[1:])),
                number(previous[row[0]]) if row[0] in previous else "-") for row in rows],
              [24, 9, 9, 9, 9, 9, 9])
    else:
        table(lines, ["unit", "macros", "clock", "registers", "comb", "total"],
              [(row[0], *(number(value) for value in row[1:]), number(sum(row[1:]))) for row in rows],
              [24, 9, 9, 9, 9, 9])

    lines.append("Per SRAM (shares of the workload run, power in mW)")
    lines.append("")
    table(lines, ["instance", "clock", "ce_in", "ce/edge", "clk pin", "other", "leakage", "fixed"],
          [(bank["name"], f"{bank['clock_share'] * 100:.2f}%", f"{bank['ce_share'] * 100:.3f}%",
            f"{bank['ce_share'] / bank['clock_share'] * 100:.1f}%" if bank["clock_share"] else "-",
            number(bank["clock_mw"]), number(bank["other_mw"]), number(bank["leakage_mw"]), number(bank["fixed_mw"]))
           for bank in run.banks],
          [26, 8, 8, 8, 8, 7, 8, 6])


def changes(run, estimates):
    own = estimates[run.level]
    counted = {"a": 0.0, "b": own["register_saving"], "c": 0.0, "d": own["tree_saving"]}
    if run.partitions:
        counted["c"] = own["bank_saving"]
        for cell, part in run.partitions.items():
            if part.level not in estimates:
                fail(f"{run.level}: no estimate for the partition run {part.level}")
            count = sum(1 for row in run.rows if row["cell"] == cell)
            inner = estimates[part.level]
            counted["a"] += count * inner["bank_saving"]
            counted["b"] += count * inner["register_saving"]
            counted["d"] += count * inner["tree_saving"]
    else:
        counted["a"] = own["bank_saving"]
    return counted


def write_estimate(lines, runs, goals):
    lines.append("Estimate of the planned changes")
    lines.append("===============================")
    lines.append("")
    lines.append("Every figure in this section rests on the abstract SRAM views and the workload run's activity, "
                 "so it is an estimate. Each level's figures come from its own run. The changes are:")
    lines.append("")
    lines.append("- (a) a clock gate per lane bank, enabled by the bank's ce_in driver,")
    lines.append("- (b) register clock gates on rarely loaded registers, in the lanes and at the top,")
    lines.append("- (c) clock gates on the top's three SRAMs,")
    lines.append("- (d) the clock tree behind the gates (bank clock buffers and leaf buffers).")
    lines.append("")
    lines.append("A bank saves its clock-pin power in the edges without ce_in high, that is its clock-pin power "
                 "times one minus ce_in share over clock share, less one gate. This counts every cycle with ce_in "
                 "high as an access, so it is the smaller saving if ce_in is ever high while the clock is stopped. "
                 "A gate's power is taken as that of the largest ICG in the run, which sits on the free-running "
                 "clock. A register group keeps the clock edges of its loads. Where its enable registers are named, "
                 "the kept share is their high time spread over the group's slots. Otherwise the group is only "
                 "bounded by its most active bit (basis bound), so its saving is an upper bound and its real "
                 "enable must be taken from the RTL. The flops' clock-pin energy per transition is the median "
                 "internal power over clock toggle rate of the flops of the same cell whose D, QN and SI never "
                 "toggle. Leaf buffers are assumed to save in proportion to the flop clock-pin power that moves "
                 "behind gates.")
    lines.append("")
    estimates = {run.level: estimate(run, runs) for run in runs}

    for run in runs:
        result = estimates[run.level]
        lines.append(f"{run.level}, {grade(run)}")
        lines.append("-" * len(lines[-1]))
        lines.append("")
        energies = ", ".join(
            f"{cell.replace('_ASAP7_75t_', ' ')} {run.clock_energy[cell] * 1e15:.3f} fJ "
            + (f"({run.energy_samples[cell]} quiet flops)" if cell in run.energy_samples else "(no quiet flop, least active one)")
            for cell in sorted(run.clock_energy))
        lines.append(f"Flop clock-pin energy per transition: {energies}.")
        lines.append(f"Power of one clock gate: {result['gate_mw'] * 1e3:.2f} uW (largest ICG of {result['gate_source']}).")
        lines.append(f"Bank gates: {number(sum(saving for _, _, saving in result['banks']), 2)} mW of clock-pin power "
                     f"saved in {len(result['banks'])} SRAMs before the gates' own power.")
        lines.append(f"Tree: {number(result['bank_buffers'], 3)} mW from the SRAM clock buffers and "
                     f"{number(result['leaves'] * result['leaf_share'], 3)} mW from the leaf buffers "
                     f"({number(result['leaves'], 3)} mW, of which {result['leaf_share'] * 100:.1f}% is taken).")
        lines.append("")
        table(lines, ["register group", "flops", "clk pin", "clock", "kept", "basis", "saving"],
              [(group["name"], str(group["count"]), number(group["clock_mw"]), f"{group['clock_share'] * 100:.1f}%",
                f"{group['kept'] * 100:.1f}%", group["basis"], number(group["saving_mw"])) for group in result["groups"]],
              [30, 6, 8, 7, 7, 6, 8])

    lines.append("Savings by change (mW)")
    lines.append("")
    rows = []
    margins = []
    for run in runs:
        counted = changes(run, estimates)
        before = run.figures["power_mw"]
        after = before - sum(counted.values())
        goal = goals.get(run.level, (None, None))[0]
        rows.append((run.level, number(before, 2), *(number(counted[key], 2) for key in "abcd"),
                     number(after, 2), number(goal, 2) if goal else "-", number(goal - after, 2) if goal else "-"))
        if goal:
            steps = []
            left = before
            for keys in ("a", "c", "b", "d"):
                left -= counted[keys]
                steps.append(number(goal - left, 2))
            margins.append((run.level, number(goal, 2), *steps))
    table(lines, ["level", "before", "(a)", "(b)", "(c)", "(d)", "after", "goal", "margin"],
          rows, [20, 7, 6, 6, 6, 6, 7, 7, 7])
    if margins:
        lines.append("Margin to the goal as the changes are added (mW, negative misses)")
        lines.append("")
        table(lines, ["level", "goal", "(a)", "+(c)", "+(b)", "+(d)"], margins, [20, 7, 7, 7, 7, 7])
    return estimates


def main(argv=None):
    parser = argparse.ArgumentParser(description="Power by unit and kind from sign-off's power runs.")
    parser.add_argument("runs", nargs="+", type=Path, help="sign-off level folders")
    parser.add_argument("--before", nargs="*", type=Path, default=[], help="level folders of the earlier release")
    parser.add_argument("--limits-dir", type=Path, default=Path("signoff"))
    parser.add_argument("--goals-dir", type=Path, default=Path("signoff"), help="limits that hold the power goals")
    parser.add_argument("--before-limits-dir", type=Path, help="limits of the earlier release, if not the same")
    parser.add_argument("--source", required=True, help="what the runs are, for the first line")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--estimate", action="store_true", help="add the estimate of the planned changes")
    parser.add_argument("--goal", action="append", default=[], metavar="LEVEL=GOAL_LEVEL",
                        help="take the power goal of LEVEL from the limits of GOAL_LEVEL")
    parser.add_argument("--output", type=Path, required=True)
    args = parser.parse_args(argv)

    try:
        runs = [Run(folder, args.limits_dir, args.clock) for folder in args.runs]
        before = [Run(folder, args.before_limits_dir or args.limits_dir, args.clock) for folder in args.before]
        for group in (runs, before):
            for run in group:
                run.attach(group)
            for run in group:
                run.analyse()

        pairs = {}
        for run in runs:
            if not before:
                break
            matches = [old for old in before if old.top == run.top and math.isclose(old.period, run.period, abs_tol=1e-4)]
            if len(matches) != 1:
                fail(f"{run.level}: expected one earlier run of {run.top} at {run.period} ns, found {len(matches)}")
            pairs[run.level] = matches[0]

        goal_levels = {run.level: run.level for run in runs}
        for item in args.goal:
            level, _, source = item.partition("=")
            if level not in goal_levels or not source:
                fail(f"--goal {item}: no run of level {level}")
            goal_levels[level] = source
        goals = {}
        for level, source in goal_levels.items():
            path = args.goals_dir / f"{source}.limits.toml"
            if not path.is_file():
                if source != level:
                    fail(f"{path}: missing")
                continue
            for goal in tomllib.loads(path.read_text()).get("goal", []):
                if goal.get("figure") == "power_mw" and "max" in goal:
                    goals[level] = (float(goal["max"]), source)

        names = ", ".join(run.level for run in runs)
        lines = [f"Generated by scripts/power_report.py from the {args.source} ({names}).", ""]
        if before:
            lines.append("Before: " + ", ".join(run.level for run in before) + ".")
            lines.append("")
        lines.append("Power is sign-off's, at TT on the workload run. Bank clock-pin power is split from the other "
                     "pins with the macro Liberty's energy per pin transition times the pin's toggle rate in the "
                     "activity, and the split is scaled to the power run's internal power, which it must match "
                     "within 0.1%. The clock share of an SRAM is its clock pin's toggle rate over the clk port's, "
                     "and its ce_in share is the time ce_in is high. Bank figures rest on the abstract SRAM views "
                     "and are estimates.")
        lines.append("")
        for run in runs:
            write_level(lines, run, pairs.get(run.level))
        if args.estimate:
            write_estimate(lines, runs, goals)
    except (ReportError, OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"power_report: {error}", file=sys.stderr)
        return 1

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(lines).rstrip() + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
