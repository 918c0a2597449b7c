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


def read_session(path):
    sinks = []
    lane_pins = []
    with open(path, newline="") as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            row["early"] = float(row["early"])
            row["late"] = float(row["late"])
            if row["record"] == "sink":
                sinks.append(row)
            elif row["record"] == "lane_pin":
                lane_pins.append(row)
            else:
                raise ReportError(f"{path}: unknown record {row['record']}")
    return sinks, lane_pins


def groups_of(sinks):
    """Sink groups in report order, each a list of sinks."""
    groups = {}
    for lane in LANES:
        groups[f"{lane} registers"] = [s for s in sinks if s["partition"] == lane and s["kind"] == "register"]
        groups[f"{lane} SRAMs"] = [s for s in sinks if s["partition"] == lane and s["kind"] == "sram"]
    top_core = [s for s in sinks if s["partition"] == "top" and s["kind"] == "register" and s["clock"] == "clk"]
    groups["top registers, all"] = top_core
    groups["  broadcast stations"] = [s for s in top_core if s["station"] == "broadcast"]
    groups["  receive stations"] = [s for s in top_core if s["station"] == "receive"]
    groups["  other band registers"] = [s for s in top_core if s["station"] == "-"]
    groups["top SRAMs"] = [s for s in sinks if s["partition"] == "top" and s["kind"] == "sram"]
    groups["core domain, all sinks"] = [s for s in sinks if s["clock"] == "clk"]
    groups["ring_clk registers"] = [s for s in sinks if s["clock"] == "ring_clk"]
    return groups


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
    return problems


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
            sinks, lane_pins = read_session(path)
        except OSError as error:
            problems.append(f"{name}: {error}")
            continue
        groups = groups_of(sinks)
        problems += check_session(name, sinks, lane_pins, groups)
        if corner == "slow" and not problems:
            problems += check_stated(name, lane_pins, stated)
        sessions[(mode, corner)] = (sinks, lane_pins, groups)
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
        sinks, lane_pins, groups = sessions[(mode, corner)]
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
