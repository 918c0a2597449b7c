import argparse
import os
import re
import sys

import timing_report
from timing_report import ReportError, commit_name, table

LANES = ("u_lane0", "u_lane1", "u_lane2", "u_lane3")
OUTER_LANES = ("u_lane0", "u_lane3")

# Class, label, partitions, which of them get a full path, and why a class
# can be empty
SETUP = (
    ("sram_read", "SRAM read to its first register", LANES, "worst", None),
    ("sram_to_window", "SRAM read straight into window or multiply", LANES, "worst",
     "The banks' read data is registered in u_linebuf (near_data, far_data) before the window "
     "mux, so these paths start at those registers (the next two rows)."),
    ("window_mux", "line buffer through window mux to lane_window", LANES, "worst", None),
    ("first_multiply", "into the first multiply stage (low_q, high_q)", LANES, "worst", None),
    ("bus_to_lane", "tracker bus, broadcast station to lane", LANES, "outer", None),
    ("sums_to_band", "lane sums to the receive stations", LANES, "outer", None),
)
HOLD = (
    ("sram_inputs", "SRAM inputs", LANES + ("top",), "worst_lane_and_top", None),
    ("top_to_lane", "top register to lane register", LANES, "worst", None),
    ("lane_to_top", "lane register to top register", LANES, "worst", None),
)

# Gate classes in report order. Only the top's register gates may be absent.
GATE_CLASSES = (
    ("lane_bank", "lane bank gates"),
    ("lane_slot", "lane slot gates"),
    ("lane_write", "lane write word"),
    ("lane_value", "lane value sets"),
    ("lane_datapath", "lane datapath gate"),
    ("top_sram", "top SRAM gates"),
    ("top_register", "top register gates"),
)
OPTIONAL_GATES = {"top_register"}
SRAM_INPUTS = ("addr_in", "wd_in", "we_in", "ce_in")
SRAM_GROUPS = (("lanes", "banks"), ("top", "top SRAMs"))
GATES_LINE = re.compile(r"^@@ GATES (\S+) ([0-9]+)$", re.M)


def read_paths(path):
    with open(path) as stream:
        text = stream.read()
    found = {}
    for header, body in timing_report.blocks(text):
        if len(header) != 2:
            raise ReportError(f"{path}: bad header {header}")
        found[tuple(header)] = timing_report.parse(body)
    if not found:
        raise ReportError(f"{path}: no paths")
    gates = {name: int(count) for name, count in GATES_LINE.findall(text)}
    return found, gates


def capture_gates(path):
    """Clock gate outputs on the capture clock path, in order."""
    lines = path["text"]
    arrival_end = next(i for i, line in enumerate(lines) if line.strip().endswith("data arrival time"))
    found = []
    for line in lines[arrival_end + 1:]:
        if line.strip().endswith("data required time"):
            break
        match = timing_report.POINT.match(line)
        if match and match.group(4).endswith("/GCLK") and (match.group(5) or "").startswith("ICG"):
            found.append(match.group(4)[:-len("/GCLK")])
    return found


def check_gate_paths(name, paths, gates, check):
    """Every gate class and SRAM input group has its query and path of the asked check."""
    problems = []
    for key, label in GATE_CLASSES:
        if key not in gates:
            problems.append(f"{name}: no gate count for {label}")
            continue
        if gates[key] == 0 and key not in OPTIONAL_GATES:
            problems.append(f"{name}: no {label} found")
            continue
        if ("gate_enable", key) not in paths:
            problems.append(f"{name}: no query for {label}")
            continue
        path = paths[("gate_enable", key)]
        if gates[key] and path is None:
            problems.append(f"{name}: no clock gating check at the {label}")
        elif path is not None and path["type"] != check:
            problems.append(f"{name}: {label}: a {path['type']} path where {check} was asked")
        elif path is not None and not capture_gates_ok(path):
            problems.append(f"{name}: {label}: the path ends at {path['end']}, which is no clock gate")
    for pin in SRAM_INPUTS:
        for group, label in SRAM_GROUPS:
            path = paths.get((f"sram_{pin}", group))
            if path is None:
                problems.append(f"{name}: no path into the {label}' {pin}")
            elif path["type"] != check:
                problems.append(f"{name}: {label} {pin}: a {path['type']} path where {check} was asked")
            elif not capture_gates(path):
                problems.append(f"{name}: the {label}' {pin} path is captured by a clock that passes no clock gate")
    return problems


def capture_gates_ok(path):
    """A gating check ends at a gate instance, whose clock pin closes the capture clock."""
    for line in path["text"]:
        match = timing_report.POINT.match(line)
        if match and match.group(4) == path["end"] + "/CLK" and (match.group(5) or "").startswith("ICG"):
            return True
    return False


def gate_section(setup, hold, setup_gates, hold_gates):
    lines = ["Clock gate enables, gating setup at SS and hold at FF", ""]
    rows = []
    for key, label in GATE_CLASSES:
        count = setup_gates[key]
        if count == 0:
            rows.append([label, 0, "-", "no gates in this netlist", "-", ""])
            continue
        setup_path = setup[("gate_enable", key)]
        hold_path = hold[("gate_enable", key)]
        rows.append([label, count, f"{setup_path['slack']:.1f}", setup_path["start"],
                     f"{hold_path['slack']:.1f}", hold_path["start"]])
    lines += table(["class", "gates", "setup", "setup start point", "hold", "hold start point"], rows)
    lines.append("")
    lines.append("Slack in ps. The end point of each row is the class's gate named below.")
    lines.append("")
    for key, label in GATE_CLASSES:
        if setup_gates[key] == 0:
            continue
        for paths, check in ((setup, "setup at SS"), (hold, "hold at FF")):
            lines.append(f"{label}, {check}")
            lines += timing_report.summary(paths[("gate_enable", key)])
            lines.append("")
    worst_setup = min((setup[("gate_enable", key)] for key, _ in GATE_CLASSES if setup_gates[key]),
                      key=lambda path: path["slack"])
    worst_hold = min((hold[("gate_enable", key)] for key, _ in GATE_CLASSES if hold_gates[key]),
                     key=lambda path: path["slack"])
    for path, check in ((worst_setup, "setup"), (worst_hold, "hold")):
        lines.append(f"Worst gating {check} of all classes, at {path['end']}")
        lines.append("")
        lines += ["    " + line for line in timing_report.trimmed(path)]
        lines.append("")
    return lines


def sram_section(setup, hold):
    lines = ["SRAM inputs behind their clock gates, hold at FF and setup at SS", ""]
    rows = []
    for pin in SRAM_INPUTS:
        for group, label in SRAM_GROUPS:
            hold_path = hold[(f"sram_{pin}", group)]
            setup_path = setup[(f"sram_{pin}", group)]
            rows.append([f"{label} {pin}", f"{hold_path['slack']:.1f}", hold_path["start"],
                         capture_gates(hold_path)[-1].replace(".u_icg.g_cell.u_cell", ""),
                         f"{setup_path['slack']:.1f}", setup_path["start"]])
    lines += table(["pins", "hold", "hold start point", "gate", "setup", "setup start point"], rows)
    lines.append("")
    lines.append("Slack in ps over the four lanes' banks or the three top SRAMs. Gate is the")
    lines.append("wrapper whose gate clocks the SRAM of the worst hold path.")
    lines.append("")
    for group, label in SRAM_GROUPS:
        worst = min((hold[(f"sram_{pin}", group)] for pin in SRAM_INPUTS), key=lambda path: path["slack"])
        lines.append(f"Worst hold into the {label}")
        lines += timing_report.summary(worst)
        lines.append(f"  capture clock through {', '.join(capture_gates(worst))}")
        lines.append("")
        lines += ["    " + line for line in timing_report.trimmed(worst)]
        lines.append("")
    return lines


def section(title, classes, paths):
    lines = [title, ""]
    partitions = []
    for _, _, members, _, _ in classes:
        partitions += [member for member in members if member not in partitions]
    rows = []
    for key, label, members, _, _ in classes:
        row = [label]
        for partition in partitions:
            if partition not in members:
                row.append("")
            elif (key, partition) not in paths:
                raise ReportError(f"no query for {key} {partition}")
            else:
                path = paths[(key, partition)]
                row.append("no path" if path is None else f"{path['slack']:.1f}")
        rows.append(row)
    lines += table(["slack, ps"] + list(partitions), rows)
    lines.append("")

    for key, label, members, shown, reason in classes:
        found = {member: paths[(key, member)] for member in members if paths[(key, member)] is not None}
        if not found:
            lines.append(f"{label}: no path. " + (reason or "No path joins the named registers."))
            lines.append("")
            continue
        if shown == "outer":
            chosen = [member for member in OUTER_LANES if member in found]
        elif shown == "worst_lane_and_top":
            lanes = [member for member in found if member != "top"]
            chosen = [min(lanes, key=lambda member: found[member]["slack"])] if lanes else []
            chosen += ["top"] if "top" in found else []
        else:
            chosen = [min(found, key=lambda member: found[member]["slack"])]
        for member in chosen:
            path = found[member]
            lines.append(f"{label}, {member}")
            lines += timing_report.summary(path)
            lines.append("")
            lines += ["    " + line for line in timing_report.trimmed(path)]
            lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--setup", required=True, help="paths of the SS session")
    parser.add_argument("--hold", required=True, help="paths of the FF session")
    parser.add_argument("--output", required=True)
    parser.add_argument("--generator", required=True)
    arguments = parser.parse_args()
    # A failed run leaves no report behind that could pass for a new one.
    if os.path.exists(arguments.output):
        os.remove(arguments.output)

    setup, setup_gates = read_paths(arguments.setup)
    hold, hold_gates = read_paths(arguments.hold)
    problems = check_gate_paths("SS", setup, setup_gates, "max") + check_gate_paths("FF", hold, hold_gates, "min")
    for key, label in GATE_CLASSES:
        if setup_gates.get(key) != hold_gates.get(key):
            problems.append(f"the sessions found different {label}: {setup_gates.get(key)} at SS, "
                            f"{hold_gates.get(key)} at FF")
    if problems:
        for problem in problems:
            print(f"risk paths: {problem}", file=sys.stderr)
        return 1
    for paths, classes in ((setup, SETUP), (hold, HOLD)):
        for key, _, members, _, _ in classes:
            for member in members:
                if (key, member) not in paths:
                    raise ReportError(f"no query for {key} {member}")
                path = paths[(key, member)]
                if path is not None and path["type"] != ("max" if classes is SETUP else "min"):
                    raise ReportError(f"{key} {member}: a {path['type']} path where the other check was asked")

    lines = [f"Generated by {arguments.generator} from commit {commit_name()}", ""]
    lines += [
        "Risk paths of the routed Susak-C2C, from flat timing of both levels in func mode",
        "",
        "Each row is the worst path of its class, setup at SS and hold at FF, with",
        "extracted parasitics and 5% OCV (10% on SRAMs). Clock arrivals are counted",
        "from the clock edge of each side. Figures at SRAM pins rest on the abstract",
        "SRAM views and are estimates.",
        "",
    ]
    lines += section("Setup at SS", SETUP, setup)
    lines += section("Hold at FF", HOLD, hold)
    lines += gate_section(setup, hold, setup_gates, hold_gates)
    lines += sram_section(setup, hold)

    with open(arguments.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ReportError, OSError) as error:
        print(f"risk paths: {error}", file=sys.stderr)
        sys.exit(1)
