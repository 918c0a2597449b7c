import argparse
import os
import csv
import re
import sys

import timing_report
from timing_report import ReportError, commit_name, table

CLASSES = {
    "pixel_inputs": "pixel inputs (pix*)",
    "stations_to_lanes": "band stations to lanes",
    "lanes_to_stations": "lane sums to band stations",
    "sram_inputs": "SRAM inputs (banks, top SRAMs)",
    "gate_enables": "clock gate enables",
    "scan": "scan (ports, chains, scan_en)",
    "ring": "ring (ring_clk, ring ports)",
    "inside_band": "inside the band",
    "inside_lane": "inside the lane",
    "other": "other",
}
MODES = ("func", "shift")
LANE_INSTANCE = "u_lane0"
HOLD_NAME = re.compile(r"(^|/)hold[0-9]+$")


def read_buffers(path):
    logic_area = None
    rows = []
    with open(path, newline="") as stream:
        lines = []
        for line in stream:
            match = re.match(r"# logic area ([0-9.]+)", line)
            if match:
                logic_area = float(match.group(1))
            elif not line.startswith("#"):
                lines.append(line)
    for row in csv.DictReader(lines, delimiter="\t"):
        row["area"] = float(row["area"])
        row["slack"] = None if row["slack"] == "INF" else float(row["slack"])
        if row["class"] not in CLASSES:
            raise ReportError(f"{path}: unknown class {row['class']} of {row['buffer']}")
        rows.append(row)
    if logic_area is None:
        raise ReportError(f"{path}: no logic area")
    return logic_area, {row["buffer"]: row for row in rows}


def def_hold_buffers(path):
    """Instances that timing repair placed under a hold name, from the DEF."""
    found = set()
    in_components = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                fields = line.split()
                if len(fields) > 2 and fields[0] == "-" and "TIMING" in fields and HOLD_NAME.search(fields[1]):
                    found.add(fields[1].replace("\\", ""))
    if not in_components:
        raise ReportError(f"{path}: no COMPONENTS")
    return found


def class_rows(buffers, shift):
    total_area = sum(row["area"] for row in buffers.values())
    rows = []
    for key, label in CLASSES.items():
        members = [row for row in buffers.values() if row["class"] == key]
        area = sum(row["area"] for row in members)
        rows.append([label, len(members), f"{area:.2f}", f"{100.0 * area / total_area:.1f}",
                     worst(row["slack"] for row in members),
                     worst(shift[row["buffer"]]["slack"] for row in members)])
    rows.append(["total", len(buffers), f"{total_area:.2f}", "100.0",
                 worst(row["slack"] for row in buffers.values()),
                 worst(row["slack"] for row in shift.values())])
    return table(["class", "buffers", "area um2", "% of area", "func FF", "shift FF"], rows)


def group_rows(buffers):
    groups = {}
    for row in buffers.values():
        key = (row["class"], row["start_kind"], row["end_kind"])
        groups.setdefault(key, []).append(row)
    rows = []
    for key, label in CLASSES.items():
        for (name, start, end), members in sorted(groups.items(), key=lambda item: -len(item[1])):
            if name == key:
                rows.append([label, start.replace("_", " "), end.replace("_", " "), len(members),
                             f"{sum(row['area'] for row in members):.2f}"])
    return table(["class", "start", "end", "buffers", "area um2"], rows)


def read_level(directory, level):
    """Both modes' tables of one level, which must list the same buffers."""
    suffix = "" if level == "top" else f"_{level}"
    sessions = {mode: read_buffers(f"{directory}/buffers{suffix}_{mode}.tsv") for mode in MODES}
    logic_area, buffers = sessions["func"]
    if not buffers:
        raise ReportError(f"no hold buffers found in the {level}")
    if set(sessions["shift"][1]) != set(buffers):
        raise ReportError(f"the two modes found different hold buffers in the {level}")
    return logic_area, buffers, sessions["shift"][1]


def hold_margin(path):
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\s*export\s+HOLD_SLACK_MARGIN\s*\??=\s*([0-9.]+)", line)
            if match:
                return float(match.group(1))
    raise ReportError(f"{path}: no HOLD_SLACK_MARGIN")


def worst(values):
    timed = [value for value in values if value is not None]
    return f"{min(timed):.1f}" if timed else "-"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="folder with buffers_MODE.tsv and examples_func.txt")
    parser.add_argument("--def", dest="def_file", required=True, help="the top's final DEF")
    parser.add_argument("--lane-def", required=True, help="the lane's final DEF")
    parser.add_argument("--output", required=True)
    parser.add_argument("--generator", required=True)
    parser.add_argument("--flow-config", required=True, help="flow settings with HOLD_SLACK_MARGIN")
    arguments = parser.parse_args()
    # A failed run leaves no report behind that could pass for a new one.
    if os.path.exists(arguments.output):
        os.remove(arguments.output)

    logic_area, buffers, shift = read_level(arguments.dir, "top")
    placed = def_hold_buffers(arguments.def_file)
    if placed != set(buffers):
        missing = sorted(placed - set(buffers))[:3]
        extra = sorted(set(buffers) - placed)[:3]
        raise ReportError(f"netlist and DEF disagree on the hold buffers: {len(placed)} in the DEF, "
                          f"{len(buffers)} in the netlist (DEF only: {missing}, netlist only: {extra})")
    lane_area, lane_buffers, lane_shift = read_level(arguments.dir, "lane")
    lane_placed = {f"{LANE_INSTANCE}/{name}" for name in def_hold_buffers(arguments.lane_def)}
    if lane_placed != set(lane_buffers):
        missing = sorted(lane_placed - set(lane_buffers))[:3]
        extra = sorted(set(lane_buffers) - lane_placed)[:3]
        raise ReportError(f"lane netlist and DEF disagree on the hold buffers: {len(lane_placed)} in the DEF, "
                          f"{len(lane_buffers)} in {LANE_INSTANCE} (DEF only: {missing}, netlist only: {extra})")
    with open(f"{arguments.dir}/examples_func.txt") as stream:
        examples = timing_report.blocks(stream.read())
    if not examples:
        raise ReportError("no example paths")

    total_area = sum(row["area"] for row in buffers.values())
    lines = [f"Generated by {arguments.generator} from commit {commit_name()}", ""]
    lines += [
        "Hold buffers of the routed top and lane by the path class they serve",
        "",
        "Each buffer is traced forward to its endpoints and back to its startpoints",
        "through the flat netlist of both levels. Where these give more than one",
        "class, the worst hold path through the buffer decides. Slack is the worst",
        "hold slack at FF of the buffer's endpoints, in ps, in each mode.",
        "",
        f"Hold buffers: {len(buffers)} cells, {total_area:.2f} um2, "
        f"{100.0 * total_area / logic_area:.2f}% of the top's {logic_area:.2f} um2 of logic cells",
        f"Cross-checked against the DEF: {len(placed)} instances placed by timing repair under a hold name",
        "",
    ]

    # CLASSES
    lines += class_rows(buffers, shift)
    lines.append("")

    # GROUPS
    lines.append("Start and end of the paths in each class")
    lines.append("")
    lines += group_rows(buffers)
    decided = sum(1 for row in buffers.values() if row["decided"] == "worst_path")
    lines.append("")
    lines.append(f"{decided} buffers had endpoints or startpoints of more than one class "
                 "and were classed by their worst hold path.")
    lines.append("")

    # LANE
    lane_total = sum(row["area"] for row in lane_buffers.values())
    lines.append(f"Hold buffers of the lane, traced in {LANE_INSTANCE}, whose netlist every lane shares")
    lines.append("")
    lines.append(f"Hold buffers: {len(lane_buffers)} cells, {lane_total:.2f} um2, "
                 f"{100.0 * lane_total / lane_area:.2f}% of the lane's {lane_area:.2f} um2 of logic cells")
    lines.append(f"Cross-checked against the lane's DEF: {len(lane_placed)} instances placed by timing repair "
                 "under a hold name")
    lines.append("")
    lines += class_rows(lane_buffers, lane_shift)
    lines.append("")
    lines += group_rows(lane_buffers)
    decided = sum(1 for row in lane_buffers.values() if row["decided"] == "worst_path")
    lines.append("")
    lines.append(f"{decided} buffers of the lane were classed by their worst hold path.")
    lines.append("")

    # EXAMPLES
    largest = examples[0][0][0]
    lines.append(f"Example paths of the largest class, {CLASSES[largest]}, in func mode at FF")
    lines.append("")
    lines.append(f"Repair in the flow aims at {hold_margin(arguments.flow_config):g} ps of hold slack "
                 f"(HOLD_SLACK_MARGIN in {arguments.flow_config}),")
    lines.append("judged on the top alone with the lanes' timing views, where the flat timing")
    lines.append("below sees both trees with their parasitics.")
    lines.append("")
    for number, (header, body) in enumerate(examples, 1):
        path = timing_report.parse(body)
        if path is None:
            raise ReportError(f"no path through {header[1]}")
        kinds = " to ".join(kind.replace("_", " ") for kind in header[2:])
        lines.append(f"Example {number}: {header[1]}, {kinds}")
        lines += timing_report.summary(path)
        lines.append("")
        lines += ["    " + line for line in timing_report.trimmed(path)]
        lines.append("")

    with open(arguments.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ReportError, OSError) as error:
        print(f"hold classes: {error}", file=sys.stderr)
        sys.exit(1)
