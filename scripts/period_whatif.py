import argparse
import os
import re
import sys

import timing_report
from timing_report import ReportError, commit_name, table

SESSIONS = ("func_slow", "func_fast", "shift_slow", "shift_fast")
CHECKS = {"slow": ("max", "setup", 1.0), "fast": ("min", "hold", -1.0)}
LANE = re.compile(r"^(u_lane[0-3])/")
CHECK_TERMS = ("clock uncertainty", "clock reconvergence pessimism", "library ", "clock gating ",
               "output external delay")
TOLERANCE = 1.0

# CLASSES
# Each failing endpoint goes to the first class whose rule takes it. The rules
# see only the bus pair and the end pin, which the session gives one full path
# each, so the worst endpoint of every class has its full path.
LABELS = {
    "port": "ports",
    "scan": "scan hops",
    "sram_read": "SRAM reads",
    "bus_to_lane": "tracker buses, band station to lane",
    "sums_to_band": "lane sums to the receive stations",
    "sram_address": "window to line-buffer SRAM address",
    "first_multiply": "interpolator first multiply (low_q, high_q)",
    "interp_adders": "interpolator product, pair and sum stages",
    "correlator": "correlator stages",
    "input_to_window": "input to window",
    "window": "window mux and window registers",
    "other": "other",
}


def unit(bus):
    """The lane's unit or the top's unit that holds a register bus."""
    parts = bus.split("/")
    if LANE.match(bus):
        return parts[1] if len(parts) > 2 else ""
    return parts[0] if len(parts) > 1 else ""


def leaf(bus):
    return bus.split("/")[-1]


def classify(endpoint):
    start = endpoint["start_bus"]
    end = endpoint["end_bus"]
    start_ref = endpoint["start_ref"]
    end_ref = endpoint["end_ref"]
    if start_ref == "port" or end_ref == "port":
        return "port"
    if endpoint["end_pin"] in ("SI", "SE"):
        return "scan"
    if start_ref.startswith("fakeram"):
        return "sram_read"
    start_lane = LANE.match(start)
    end_lane = LANE.match(end)
    if not start_lane and end_lane:
        return "bus_to_lane"
    if start_lane and not end_lane:
        return "sums_to_band"
    if start_lane and end_lane:
        if start_lane.group(1) != end_lane.group(1):
            return "other"
        end_unit = unit(end)
        if end_unit == "u_linebuf" and (end_ref.startswith("fakeram") or "addr" in leaf(end)):
            return "sram_address"
        if end_unit.endswith("_interp"):
            return "first_multiply" if leaf(end) in ("low_q", "high_q") else "interp_adders"
        if end_unit == "u_corr":
            return "correlator"
        if end_unit == "u_window":
            return "input_to_window" if unit(start) == "u_input" else "window"
        return "other"
    if unit(end).startswith("u_trk_"):
        return "tracker " + unit(end)
    return "other"


def label(key):
    if key.startswith("tracker "):
        return "top tracker " + key.split()[1]
    return LABELS[key]


# SESSION FILES
def read_session(directory, name):
    path = os.path.join(directory, name + ".txt")
    if not os.path.exists(path):
        raise ReportError(f"{name}: no session file {path}")
    with open(path) as stream:
        lines = stream.read().splitlines()

    mode, corner = name.split("_")
    if len(lines) < 3:
        raise ReportError(f"{name}: session file {path} is cut short")
    first = lines[0].split()
    if (len(first) != 9 or first[:4] != ["@@", "SESSION", mode, corner] or first[4] != CHECKS[corner][0]
            or first[5] != "clk_period" or first[7] != "func_period"):
        raise ReportError(f"{name}: not a {mode} {corner} session: {lines[0]}")
    session = {"name": name, "mode": mode, "corner": corner,
               "clk_period": float(first[6]), "func_period": float(first[8])}

    worst = lines[1].split()
    if len(worst) != 5 or worst[:2] != ["@@", "WORST"]:
        raise ReportError(f"{name}: no worst path line")
    session["worst"] = {"slack": float(worst[2]), "start": worst[3], "end": worst[4]}

    count = lines[2].split()
    if len(count) != 3 or count[:2] != ["@@", "ENDPOINTS"]:
        raise ReportError(f"{name}: no endpoint list")
    endpoints = []
    index = 3
    while index < len(lines) and lines[index] != "@@ END":
        fields = lines[index].split("\t")
        if len(fields) != 9:
            raise ReportError(f"{name}: unparsed endpoint line: {lines[index]}")
        endpoints.append(dict(zip(("key", "start_bus", "end_bus", "end_pin", "start_ref", "end_ref", "start", "end"),
                                  fields[1:]), slack=float(fields[0])))
        index += 1
    if index == len(lines) or len(endpoints) != int(count[2]):
        raise ReportError(f"{name}: {len(endpoints)} endpoints listed, {count[2]} announced")
    session["endpoints"] = endpoints

    paths = {"derated": {}, "nominal": {}}
    for header, body in timing_report.blocks("\n".join(lines[index + 1:])):
        if len(header) != 2 or header[0] not in paths:
            raise ReportError(f"{name}: bad path header {header}")
        paths[header[0]][header[1]] = body
    session["paths"] = paths
    return session


# PATH ACCOUNTING
def rows(lines, where):
    found = []
    for line in lines:
        if not line.strip():
            continue
        match = timing_report.POINT.match(line)
        if match:
            found.append({"delay": float(match.group(1)), "time": float(match.group(2)), "pin": match.group(4),
                          "cell": match.group(5) or "", "term": False})
            continue
        match = timing_report.TERM.match(line)
        if match:
            found.append({"delay": float(match.group(1)), "time": float(match.group(2)), "pin": match.group(4),
                          "cell": "", "term": True})
            continue
        raise ReportError(f"{where}: unparsed line: {line.strip()}")
    return found


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def parse_path(text, where):
    """Launch and capture clock, data stages and check terms of one path."""
    if "Startpoint:" not in text:
        raise ReportError(f"{where}: no path reported")
    lines = text.splitlines()
    path = {}
    for line in lines:
        if line.startswith("Startpoint:"):
            path["start"] = line.split()[1]
        elif line.startswith("Endpoint:"):
            path["end"] = line.split()[1]
        match = timing_report.SLACK.match(line)
        if match:
            path["slack"] = float(match.group(1))
    if "slack" not in path:
        raise ReportError(f"{where}: no slack")
    try:
        header_end = next(i for i, line in enumerate(lines) if line.startswith("----"))
        arrival_end = next(i for i, line in enumerate(lines) if line.strip().endswith("data arrival time"))
        required_end = next(i for i, line in enumerate(lines) if i > arrival_end
                            and line.strip().endswith("data required time"))
    except StopIteration:
        raise ReportError(f"{where}: no arrival or required time")
    launch = rows(lines[header_end + 1:arrival_end], where)
    capture = rows(lines[arrival_end + 1:required_end], where)

    # Launch side: edge, clock to the startpoint, then the data path
    if not launch or not launch[0]["term"] or not launch[0]["pin"].startswith("clock "):
        raise ReportError(f"{where}: launch side does not begin with a clock edge")
    path["launch_edge"] = launch[0]["time"]
    start = next((i for i, row in enumerate(launch) if row["pin"] == "input external delay"), None)
    path["input_delay"] = 0.0
    if start is not None:
        path["input_delay"] = launch[start]["delay"]
        clock_rows = launch[:start]
        data = launch[start + 1:]
    else:
        own = [i for i, row in enumerate(launch) if not row["term"] and instance(row["pin"]) == path["start"]]
        if len(own) < 2:
            raise ReportError(f"{where}: no clock and output pin of {path['start']}")
        clock_rows = launch[:own[1]]
        data = launch[own[1]:]
    path["launch_clock"] = clock_rows[-1]["time"] - path["launch_edge"]
    path["launch_pins"] = [row["pin"] for row in clock_rows if not row["term"]]
    if not data or any(row["term"] for row in data):
        raise ReportError(f"{where}: unparsed data path")

    # A stage whose instance differs from the one before is a net, else a
    # cell arc. The first stage is clock to output or the port's driver.
    cells = [data[0]]
    nets = []
    for before, row in zip(data, data[1:]):
        if instance(row["pin"]) == instance(before["pin"]):
            cells.append(row)
        else:
            if nets and nets[-1] is before:
                raise ReportError(f"{where}: two nets in a row at {row['pin']}")
            nets.append(row)
    path["logic"] = sum(row["delay"] for row in cells)
    path["wire"] = sum(row["delay"] for row in nets)
    path["cells"] = len({instance(row["pin"]) for row in cells})
    path["arrival"] = data[-1]["time"]

    # Capture side: edge, clock to the endpoint, then the terms of the check
    if not capture or not capture[0]["term"] or not (capture[0]["pin"].startswith("clock ")
                                                     or capture[0]["pin"] in ("max_delay", "min_delay")):
        raise ReportError(f"{where}: capture side does not begin with a clock edge")
    path["capture_edge"] = capture[0]["time"]
    terms = {"uncertainty": 0.0, "crpr": 0.0, "library": 0.0, "output_delay": 0.0}
    capture_time = path["capture_edge"]
    capture_pins = []
    in_terms = False
    for row in capture[1:]:
        text_name = row["pin"]
        if row["term"] and text_name.startswith(CHECK_TERMS):
            in_terms = True
            if text_name == "clock uncertainty":
                terms["uncertainty"] += row["delay"]
            elif text_name == "clock reconvergence pessimism":
                terms["crpr"] += row["delay"]
            elif text_name == "output external delay":
                terms["output_delay"] += row["delay"]
            else:
                terms["library"] += row["delay"]
        elif in_terms:
            raise ReportError(f"{where}: unparsed line after the check terms: {text_name}")
        elif row["term"] and not text_name.startswith(("clock source latency", "clock network delay")):
            raise ReportError(f"{where}: unparsed line on the capture clock: {text_name}")
        else:
            capture_time = row["time"]
            if not row["term"]:
                capture_pins.append(row["pin"])
    path["capture_clock"] = capture_time - path["capture_edge"]
    path["capture_pins"] = capture_pins
    path.update(terms)
    return path


def account(name, endpoint, derated, nominal, sign):
    """Shares of the slack, each in ps and signed as it moves the slack."""
    where = f"{name}: {endpoint['start']} -> {endpoint['end']}"
    path = parse_path(derated, where)
    base = parse_path(nominal, where + " (without derates)")
    if abs(path["slack"] - endpoint["slack"]) > 0.01:
        raise ReportError(f"{where}: the full path has slack {path['slack']:.3f} ps, the endpoint "
                          f"{endpoint['slack']:.3f} ps")
    if (base["launch_pins"], base["capture_pins"]) != (path["launch_pins"], path["capture_pins"]):
        raise ReportError(f"{where}: the clock paths without derates are not the same")
    skew = base["capture_clock"] - base["launch_clock"] + base["crpr"]
    clock = path["capture_clock"] - path["launch_clock"] + path["crpr"]
    shares = {
        "period": sign * (path["capture_edge"] - path["launch_edge"]),
        "logic": -sign * path["logic"],
        "wire": -sign * path["wire"],
        "skew": sign * skew,
        "ocv": sign * (clock - skew),
        "library": sign * path["library"],
        "uncertainty": sign * path["uncertainty"],
        "port": sign * (path["output_delay"] - path["input_delay"]),
    }
    total = sum(shares.values())
    if abs(total - path["slack"]) > TOLERANCE:
        raise ReportError(f"{where}: parts add up to {total:.3f} ps, the slack is {path['slack']:.3f} ps")
    shares["cells"] = path["cells"]
    return shares


# REPORT
def figure(value):
    """One decimal, without a sign on a zero."""
    return f"{round(value, 1) + 0.0:.1f}"


def session_lines(session, period):
    name = session["name"]
    _, check, sign = CHECKS[session["corner"]]
    if session["mode"] == "func" and abs(session["clk_period"] - period) > 0.01:
        raise ReportError(f"{name}: clk period {session['clk_period']:g} ps, expected {period:g} ps")
    if abs(session["func_period"] - period) > 0.01:
        raise ReportError(f"{name}: functional period {session['func_period']:g} ps, expected {period:g} ps")

    title = (f"{session['mode']} mode at {dict(slow='SS', fast='FF')[session['corner']]}, {check}, "
             f"clk period {session['clk_period']:g} ps")
    lines = [title, ""]
    worst = session["worst"]
    endpoints = session["endpoints"]
    if not endpoints:
        lines += [f"No failing endpoint. Worst slack {worst['slack']:.1f} ps, "
                  f"{worst['start']} -> {worst['end']}.", ""]
        return lines, []
    if abs(worst["slack"] - endpoints[0]["slack"]) > 0.01:
        raise ReportError(f"{name}: worst slack {worst['slack']:.3f} ps but worst failing endpoint "
                          f"{endpoints[0]['slack']:.3f} ps")

    classes = {}
    for endpoint in endpoints:
        classes.setdefault(classify(endpoint), []).append(endpoint)
    classes.setdefault("other", [])

    class_rows = []
    worst_paths = []
    order = sorted(classes, key=lambda key: (key == "other",
                                              min((e["slack"] for e in classes[key]), default=0.0)))
    for key in order:
        members = classes[key]
        if not members:
            class_rows.append([label(key), 0] + [""] * 10)
            continue
        worst_endpoint = min(members, key=lambda endpoint: endpoint["slack"])
        key_path = worst_endpoint["key"]
        paths = session["paths"]
        if key_path not in paths["derated"] or key_path not in paths["nominal"]:
            raise ReportError(f"{name}: no full path for {key_path}")
        shares = account(name, worst_endpoint, paths["derated"][key_path], paths["nominal"][key_path], sign)
        parts = ("period", "logic", "wire", "skew", "ocv", "library", "uncertainty", "port")
        class_rows.append([label(key), len(members), figure(worst_endpoint["slack"]), shares["cells"]]
                          + [figure(shares[part]) for part in parts])
        worst_paths.append(f"  {label(key)}: {worst_endpoint['start']} -> {worst_endpoint['end']}")

    lines.append(f"{len(endpoints)} failing endpoints, worst {worst['slack']:.1f} ps, "
                 f"total {sum(e['slack'] for e in endpoints):.1f} ps")
    lines.append("")
    lines += table(["class", "endpoints", "worst", "cells", "period", "logic", "wire", "skew", "OCV",
                    check, "uncertainty", "port"], class_rows)
    lines += ["", "Worst path of each class:"] + worst_paths + [""]

    # Bus pairs of each class, in the order of the table
    pair_lines = [title, ""]
    for key in order:
        pairs = {}
        for endpoint in classes[key]:
            pair = pairs.setdefault(f"{endpoint['start_bus']} -> {endpoint['end_bus']}", [0, endpoint["slack"]])
            pair[0] += 1
            pair[1] = min(pair[1], endpoint["slack"])
        if not pairs:
            continue
        pair_rows = [[buses, count, f"{slack:.1f}"]
                     for buses, (count, slack) in sorted(pairs.items(), key=lambda item: item[1][1])]
        pair_lines += [label(key)] + table(["from -> to", "endpoints", "worst"], pair_rows) + [""]
    if classes["other"]:
        pair_lines.append("Endpoints in other:")
        pair_lines += [f"  {e['slack']:.1f}  {e['start']} -> {e['end']}" for e in classes["other"]]
        pair_lines.append("")
    return lines, pair_lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="folder of the session files")
    parser.add_argument("--sessions", nargs="+", default=list(SESSIONS))
    parser.add_argument("--period", type=float, required=True, help="functional period, ps")
    parser.add_argument("--databases", help="where the routed databases come from, if not this checkout's build")
    parser.add_argument("--output", required=True)
    parser.add_argument("--generator", required=True)
    arguments = parser.parse_args()
    # A failed run leaves no report behind that could pass for a new one.
    if os.path.exists(arguments.output):
        os.remove(arguments.output)

    for name in arguments.sessions:
        if name not in SESSIONS:
            raise ReportError(f"unknown session {name}")
    sessions = [read_session(arguments.dir, name) for name in arguments.sessions]

    lines = [f"Generated by {arguments.generator} from commit {commit_name()}"]
    if arguments.databases:
        lines.append(f"Routed databases: {arguments.databases}")
    lines += [
        "",
        f"Failing endpoints of the routed Susak-C2C with the functional period at {arguments.period:g} ps",
        "",
        "Flat timing of both levels with extracted parasitics and 5% OCV (10% on",
        "SRAMs), setup at SS and hold at FF. Every failing endpoint is put in a",
        "class by the register buses at its ends. Each row gives the worst",
        "endpoint of its class, its number of cells, and the share of its slack",
        "of each part of its path, in ps, so that the parts add up to the slack:",
        "the clock period (or bound), the cell delays (logic, with clock to",
        "output) and net delays (wire) of the data path, the clock skew (capture",
        "minus launch clock arrival without derates), the OCV on the clock paths",
        "that launch and capture do not share, the library check time, the clock",
        "uncertainty and the port budget. Figures at SRAM pins rest on the",
        "abstract SRAM views and are estimates. A session without a failing",
        "endpoint gives its worst slack.",
        "",
    ]
    pair_lines = ["Failing endpoints by register bus", ""]
    for session in sessions:
        summary, pairs = session_lines(session, arguments.period)
        lines += summary
        pair_lines += pairs
    lines += pair_lines

    with open(arguments.output, "w") as stream:
        stream.write("\n".join(lines).rstrip() + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ReportError, OSError, ValueError) as error:
        print(f"period what-if: {error}", file=sys.stderr)
        sys.exit(1)
