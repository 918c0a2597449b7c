import argparse
import os
import csv
import math
import re
import sys

from timing_report import ReportError, commit_name, table

LANES = ("u_lane0", "u_lane1", "u_lane2", "u_lane3")
SESSIONS = (("func", "slow"), ("func", "fast"), ("shift", "slow"), ("shift", "fast"))
CORNER_NAMES = {"slow": "SS", "fast": "FF"}
SRAMS_PER_LANE = 8
TOP_SRAMS = 3
MAX_INSERTION = 600.0
MAX_SKEW = 100.0
LATENCY_TOLERANCE = 10.0

# Gate classes by instance name, with the count that each lane or the top
# must hold. The top's register gates may be absent.
LANE_GATES = (
    ("lane bank gates", re.compile(r"^u_linebuf/u_(near|far)_[0-9]+\.u_icg\."), 8),
    ("lane slot gates", re.compile(r"^u_linebuf/(g_near_ring\[[0-9]+\]\.g_slot|g_far_slot)\[[0-9]+\]\.u_icg\."), 16),
    ("lane write word", re.compile(r"^u_linebuf/u_wdata_icg\."), 1),
    ("lane value sets", re.compile(r"^u_coef/u_(shadow|active|held)_icg\."), 3),
    ("lane datapath gate", re.compile(r"^u_clkctl/u_icg\."), 1),
)
TOP_SRAM_GATE = re.compile(r"^u_[a-z]+_mem\.u_icg\.")
GATE_CLASSES = [label for label, _, _ in LANE_GATES] + ["top SRAM gates", "top register gates"]


def stated_latency(path):
    """The source latency that the lane's constraints state for clk, in ps."""
    with open(path) as stream:
        found = re.findall(r"^set_clock_latency -source ([0-9.]+) \[get_clocks clk\]", stream.read(), re.M)
    if len(found) != 1:
        raise ReportError(f"{path}: expected one source latency of clk, found {len(found)}")
    return float(found[0])


def check_stated(name, lane_pins, stated):
    """Each lane pin's arrival, on the side of the lane's first cells, against the stated latency."""
    problems = []
    for lane in LANES:
        inside = max(p["late"] for p in lane_pins if p["partition"] == lane and p["kind"] == "load")
        if abs(inside - stated) > LATENCY_TOLERANCE:
            problems.append(f"{name}: {lane}/clk at {inside:.1f} ps, the lane's constraints state {stated:.1f} ps "
                            f"(tolerance {LATENCY_TOLERANCE:.0f} ps)")
    return problems


def gate_class(name):
    match = re.match(r"^(u_lane[0-9]+)/(.*)$", name)
    if match:
        for label, pattern, _ in LANE_GATES:
            if pattern.match(match.group(2)):
                return label
        return None
    return "top SRAM gates" if TOP_SRAM_GATE.match(name) else "top register gates"


def read_session(path):
    sinks = []
    lane_pins = []
    gates = {}
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        missing = {"record", "pin", "partition", "kind", "clock", "early", "late", "gate", "cell"} - set(reader.fieldnames or [])
        if missing:
            raise ReportError(f"{path}: no column {', '.join(sorted(missing))}")
        for row in reader:
            row["early"] = float(row["early"])
            row["late"] = float(row["late"])
            if row["record"] == "sink":
                sinks.append(row)
            elif row["record"] == "lane_pin":
                lane_pins.append(row)
            elif row["record"] in ("gate", "gate_output"):
                gate = gates.setdefault(row["pin"], {"name": row["pin"], "partition": row["partition"],
                                                     "cell": row["cell"], "parent": row["gate"],
                                                     "class": gate_class(row["pin"])})
                gate["clock" if row["record"] == "gate" else "output"] = row
            else:
                raise ReportError(f"{path}: unknown record {row['record']}")
    return sinks, lane_pins, gates


def gate_sinks(name, sinks, gates):
    """Each gate's sinks, through the gates below it as well."""
    behind = {gate: [] for gate in gates}
    unknown = set()
    for sink in sinks:
        gate = sink["gate"]
        while gate != "-":
            if gate not in gates:
                unknown.add(gate)
                break
            behind[gate].append(sink)
            gate = gates[gate]["parent"]
    problems = [f"{name}: sinks behind {gate}, which has no gate record" for gate in sorted(unknown)]
    return behind, problems


def check_gates(name, sinks, gates, behind):
    problems = []
    if not gates:
        return [f"{name}: no clock gates"]
    for gate in gates.values():
        if gate["class"] is None:
            problems.append(f"{name}: clock gate {gate['name']} is in no gate class")
        if "clock" not in gate or "output" not in gate:
            problems.append(f"{name}: clock gate {gate['name']} lacks its clock or output arrival")
            continue
        if not all(math.isfinite(gate[side][edge]) for side in ("clock", "output") for edge in ("early", "late")):
            problems.append(f"{name}: clock gate {gate['name']} has no clock arrival")
        if not behind[gate["name"]]:
            problems.append(f"{name}: clock gate {gate['name']} clocks no register or SRAM")
    for lane in LANES:
        for label, _, expected in LANE_GATES:
            count = sum(1 for gate in gates.values() if gate["partition"] == lane and gate["class"] == label)
            if count != expected:
                problems.append(f"{name}: {lane} has {count} {label}, expected {expected}")
    count = sum(1 for gate in gates.values() if gate["class"] == "top SRAM gates")
    if count != TOP_SRAMS:
        problems.append(f"{name}: {count} top SRAM gates, expected {TOP_SRAMS}")

    # Each SRAM is clocked through its own gate, which clocks nothing else.
    sram_gates = ("lane bank gates", "top SRAM gates")
    for sink in sinks:
        if sink["kind"] == "sram" and (sink["gate"] not in gates or gates[sink["gate"]]["class"] not in sram_gates):
            problems.append(f"{name}: SRAM clock pin {sink['pin']} is behind no SRAM gate")
    for gate in gates.values():
        if gate["class"] in sram_gates and behind[gate["name"]] and \
                [sink["kind"] for sink in behind[gate["name"]]] != ["sram"]:
            problems.append(f"{name}: SRAM gate {gate['name']} clocks {len(behind[gate['name']])} sinks, "
                            "expected its SRAM alone")
    return problems


def groups_of(sinks):
    """Sink groups in report order, each a list of sinks."""
    groups = {}
    for lane in LANES:
        registers = [s for s in sinks if s["partition"] == lane and s["kind"] == "register"]
        groups[f"{lane} registers"] = registers
        groups[f"  {lane} spare flops"] = [s for s in registers if is_spare(s)]
        groups[f"{lane} SRAMs"] = [s for s in sinks if s["partition"] == lane and s["kind"] == "sram"]
    top_core = [s for s in sinks if s["partition"] == "top" and s["kind"] == "register" and s["clock"] == "clk"]
    groups["top registers, all"] = top_core
    groups["  broadcast stations"] = [s for s in top_core if s["station"] == "broadcast"]
    groups["  receive stations"] = [s for s in top_core if s["station"] == "receive"]
    groups["  other band registers"] = [s for s in top_core if s["station"] == "-"]
    groups["  spare flops"] = [s for s in top_core if is_spare(s)]
    groups["top SRAMs"] = [s for s in sinks if s["partition"] == "top" and s["kind"] == "sram"]
    groups["core domain, all sinks"] = [s for s in sinks if s["clock"] == "clk"]
    groups["ring_clk registers"] = [s for s in sinks if s["clock"] == "ring_clk"]
    groups["  ring_clk spare flops"] = [s for s in groups["ring_clk registers"] if is_spare(s)]
    return groups


def is_spare(sink):
    """Spare flops, which are sinks of the trees like every register."""
    return sink["pin"].split("/")[-2].startswith("spare_")


def check_session(name, sinks, lane_pins, groups):
    problems = []
    for group, members in groups.items():
        if not members:
            problems.append(f"{name}: group '{group.strip()}' has no clock pins")
    unclocked = [s["pin"] for s in sinks if not (math.isfinite(s["early"]) and math.isfinite(s["late"]))]
    if unclocked:
        problems.append(f"{name}: {len(unclocked)} clock pins without a clock arrival, such as {unclocked[0]}")
    srams = [s for s in sinks if s["kind"] == "sram"]
    expected = SRAMS_PER_LANE * len(LANES) + TOP_SRAMS
    if len(srams) != expected:
        problems.append(f"{name}: {len(srams)} SRAM clock pins, expected {expected}")
    for lane in LANES:
        count = len(groups[f"{lane} SRAMs"])
        if count != SRAMS_PER_LANE:
            problems.append(f"{name}: {lane} has {count} SRAM clock pins, expected {SRAMS_PER_LANE}")
        kinds = {p["kind"] for p in lane_pins if p["partition"] == lane and math.isfinite(p["late"])}
        if kinds != {"driver", "load"}:
            problems.append(f"{name}: no clock arrival at {lane}/clk")
    if len(groups["top SRAMs"]) != TOP_SRAMS:
        problems.append(f"{name}: {len(groups['top SRAMs'])} top SRAM clock pins, expected {TOP_SRAMS}")
    spares, functions = core_registers(groups)
    if not spares:
        problems.append(f"{name}: no spare flop in the core domain, so the spare flops' lead cannot be given")
    if not functions:
        problems.append(f"{name}: no function register in the core domain, so the spare flops' lead cannot be given")
    return problems


def core_registers(groups):
    """Registers of the core domain, split into spare flops and function registers."""
    registers = [s for s in groups["core domain, all sinks"] if s["kind"] == "register"]
    return [s for s in registers if is_spare(s)], [s for s in registers if not is_spare(s)]


def middle(sink):
    return (sink["early"] + sink["late"]) / 2.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="folder with one MODE_CORNER.tsv per session")
    parser.add_argument("--output", required=True)
    parser.add_argument("--generator", required=True, help="make target and scripts that made the report")
    parser.add_argument("--sessions", nargs="+", default=[f"{mode}_{corner}" for mode, corner in SESSIONS],
                        choices=[f"{mode}_{corner}" for mode, corner in SESSIONS])
    parser.add_argument("--lane-sdc", required=True, help="the lane's constraints, whose source latency is held to the SS arrival")
    arguments = parser.parse_args()
    # A failed run leaves no report behind that could pass for a new one.
    if os.path.exists(arguments.output):
        os.remove(arguments.output)
    chosen = [(mode, corner) for mode, corner in SESSIONS if f"{mode}_{corner}" in arguments.sessions]

    sessions = {}
    problems = []
    try:
        stated = stated_latency(arguments.lane_sdc)
    except OSError as error:
        raise ReportError(str(error))
    for mode, corner in chosen:
        name = f"{mode}_{corner}"
        path = f"{arguments.dir}/{name}.tsv"
        try:
            sinks, lane_pins, gates = read_session(path)
        except OSError as error:
            problems.append(f"{name}: {error}")
            continue
        groups = groups_of(sinks)
        problems += check_session(name, sinks, lane_pins, groups)
        behind, unknown = gate_sinks(name, sinks, gates)
        problems += unknown + check_gates(name, sinks, gates, behind)
        if corner == "slow" and not problems:
            problems += check_stated(name, lane_pins, stated)
        sessions[(mode, corner)] = (sinks, lane_pins, groups, gates, behind)
    if problems:
        for problem in problems:
            print(f"clock report: {problem}", file=sys.stderr)
        return 1

    lines = [f"Generated by {arguments.generator} from commit {commit_name()}", ""]
    lines += [
        "Clock insertion of the routed Susak-C2C, from flat timing of both levels",
        "",
        "Arrivals are those of the rising clock edge, in ps from the clk port (ring_clk",
        "port for the ring domain), with extracted parasitics and 5% OCV (10% on SRAMs).",
        "Insertion is the late arrival. Skew is taken on the middle of the early and",
        "late arrival at each pin, as in flat timing, over every register and SRAM",
        f"clock pin of the core domain. Limits: insertion {MAX_INSERTION:.0f} ps, flat skew {MAX_SKEW:.0f} ps.",
        "SRAM arrivals rest on the abstract SRAM views and are estimates.",
        "",
    ]

    # PARTITIONS
    for mode, corner in chosen:
        sinks, lane_pins, groups = sessions[(mode, corner)][:3]
        lines.append(f"Insertion per partition, {mode} mode at {CORNER_NAMES[corner]} (late arrival, ps)")
        lines.append("")
        rows = []
        for group, members in groups.items():
            late = [s["late"] for s in members]
            rows.append([group, len(members), f"{min(late):.1f}", f"{sum(late) / len(late):.1f}", f"{max(late):.1f}"])
        lines += table(["sinks", "count", "min", "mean", "max"], rows)
        lines.append("")

    # SKEW
    lines.append("Flat skew of the core domain (ps)")
    lines.append("")
    rows = []
    for mode, corner in chosen:
        core = sessions[(mode, corner)][2]["core domain, all sinks"]
        latest = max(core, key=middle)
        earliest = min(core, key=middle)
        skew = middle(latest) - middle(earliest)
        rows.append([f"{mode} {CORNER_NAMES[corner]}", f"{skew:.1f}", f"{middle(latest):.1f}", latest["pin"],
                     f"{middle(earliest):.1f}", earliest["pin"]])
    lines += table(["session", "skew", "latest", "latest pin", "earliest", "earliest pin"], rows)
    lines.append("")
    lines.append("Latest and earliest are the middle of early and late arrival at the pin.")
    lines.append("")

    # SPARE FLOPS
    lines.append("Earliest spare flop against the earliest function register of the core domain (ps)")
    lines.append("")
    rows = []
    for mode, corner in chosen:
        spares, functions = core_registers(sessions[(mode, corner)][2])
        spare = min(spares, key=middle)
        function = min(functions, key=middle)
        rows.append([f"{mode} {CORNER_NAMES[corner]}", f"{middle(spare):.2f}", spare["pin"],
                     f"{middle(function):.2f}", function["pin"], f"{middle(function) - middle(spare):.2f}"])
    lines += table(["session", "spare", "spare pin", "function", "function pin", "lead"], rows)
    lines.append("")
    lines.append("Arrivals are middles, as for the skew. The lead is the function register's")
    lines.append("arrival less the spare flop's, positive where a spare flop is the earliest register.")
    lines.append("SRAM clock pins are left out here, and the skew table names one where it is earlier.")
    lines.append("")

    # LANE CLOCK PINS
    lines.append("Arrival at each lane's clk pin (late, ps), as the top's driver of the net and")
    lines.append("the latest of the first cells inside the lane, which adds the lane's own wire")
    lines.append("")
    rows = []
    for mode, corner in chosen:
        row = [f"{mode} {CORNER_NAMES[corner]}"]
        for lane in LANES:
            pins = [p for p in sessions[(mode, corner)][1] if p["partition"] == lane]
            driver = max(p["late"] for p in pins if p["kind"] == "driver")
            inside = max(p["late"] for p in pins if p["kind"] == "load")
            row.append(f"{driver:.1f} / {inside:.1f}")
        rows.append(row)
    lines += table(["session"] + [f"{lane}/clk" for lane in LANES], rows)
    drivers = sorted({p["pin"] for p in sessions[chosen[0]][1] if p["kind"] == "driver"})
    lines.append("")
    lines.append("Drivers: " + ", ".join(drivers))
    lines.append("")
    lines.append(f"The lane's constraints state {stated:.1f} ps at SS. Every lane's arrival inside the lane")
    lines.append(f"lies within {LATENCY_TOLERANCE:.0f} ps of it at SS, or the report fails.")
    lines.append("")

    # SRAMS
    lines.append("SRAM clock pins (late arrival, ps)")
    lines.append("")
    late_by_pin = {}
    for mode, corner in chosen:
        for sink in sessions[(mode, corner)][0]:
            if sink["kind"] == "sram":
                late_by_pin.setdefault(sink["pin"], {})[(mode, corner)] = sink["late"]
    rows = []
    for pin in sorted(late_by_pin):
        arrivals = late_by_pin[pin]
        rows.append([pin] + [f"{arrivals[session]:.1f}" if session in arrivals else "-" for session in chosen])
    lines += table(["pin"] + [f"{mode} {CORNER_NAMES[corner]}" for mode, corner in chosen], rows)
    lines.append("")

    # CLOCK GATES
    # Gates are listed from the func sessions, or from shift where func was
    # not asked for.
    gate_sessions = [session for session in chosen if session[0] == "func"] or chosen
    first = sessions[gate_sessions[0]]
    lines.append("Clock gates by class, " + " and ".join(f"{mode} mode at {CORNER_NAMES[corner]}"
                                                       for mode, corner in gate_sessions) + " (late arrival, ps)")
    lines.append("")
    rows = []
    for label in GATE_CLASSES:
        members = [gate for gate in first[3].values() if gate["class"] == label]
        if not members:
            rows.append([label, 0] + ["-"] * (3 * len(gate_sessions)))
            continue
        row = [label, len(members)]
        for session in gate_sessions:
            gates, behind = sessions[session][3], sessions[session][4]
            clock = [gates[gate["name"]]["clock"]["late"] for gate in members]
            output = [gates[gate["name"]]["output"]["late"] for gate in members]
            reached = [sink["late"] for gate in members for sink in behind[gate["name"]]]
            row += [f"{min(clock):.1f} to {max(clock):.1f}", f"{min(output):.1f} to {max(output):.1f}",
                    f"{min(reached):.1f} to {max(reached):.1f}"]
        rows.append(row)
    header = ["class", "gates"]
    for mode, corner in gate_sessions:
        header += [f"CLK {CORNER_NAMES[corner]}", f"GCLK {CORNER_NAMES[corner]}", f"sinks {CORNER_NAMES[corner]}"]
    lines += table(header, rows)
    lines.append("")
    lines.append("A gate's sinks are the registers and SRAM clock pins that its output reaches,")
    lines.append("through the gates below it as well.")
    below = {}
    for gate in first[3].values():
        parent = first[3].get(gate["parent"])
        below.setdefault(gate["class"], set()).add(f"below the {parent['class']}" if parent else "on the free clock")
    for label in GATE_CLASSES:
        if label in below:
            lines.append(f"  {label}: {' and '.join(sorted(below[label]))}")
    lines.append("")

    lines.append("Clock gates (late arrival, ps)")
    lines.append("")
    rows = []
    order = {label: index for index, label in enumerate(GATE_CLASSES)}
    for gate in sorted(first[3].values(), key=lambda gate: (order[gate["class"]], gate["name"])):
        members = first[4][gate["name"]]
        row = [gate["name"], re.sub(r"_ASAP7_75t_[A-Z]+$", "", gate["cell"]),
               sum(1 for sink in members if sink["kind"] == "register"),
               sum(1 for sink in members if sink["kind"] == "sram")]
        for session in gate_sessions:
            found = sessions[session][3].get(gate["name"])
            if found is None:
                raise ReportError(f"{session[0]}_{session[1]}: no clock gate {gate['name']}")
            reached = [sink["late"] for sink in sessions[session][4][gate["name"]]]
            row += [f"{found['clock']['late']:.1f}", f"{found['output']['late']:.1f}",
                    f"{min(reached):.1f}", f"{max(reached):.1f}"]
        rows.append(row)
    header = ["gate", "cell", "registers", "SRAMs"]
    for mode, corner in gate_sessions:
        tag = CORNER_NAMES[corner]
        header += [f"CLK {tag}", f"GCLK {tag}", f"first {tag}", f"last {tag}"]
    lines += table(header, rows)
    lines.append("")
    lines.append("First and last are the earliest and latest late arrival among the gate's sinks.")

    with open(arguments.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ReportError as error:
        print(f"clock report: {error}", file=sys.stderr)
        sys.exit(1)
