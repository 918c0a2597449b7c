import re
import subprocess

HOLD_BUFFER = re.compile(r"(^|/)hold[0-9]+/[^/]+$")
POINT = re.compile(r"^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+([v^])\s+(\S+)(?:\s+\((.*)\))?\s*$")
TERM = re.compile(r"^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(?:([v^])\s+)?(\S.*?)\s*$")
SLACK = re.compile(r"^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)")


class ReportError(Exception):
    pass


def commit_name():
    """Short name of the checked-out commit, marked where the tree has changes."""
    try:
        head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], check=True,
                              capture_output=True, text=True).stdout.strip()
        status = subprocess.run(["git", "status", "--porcelain"], check=True,
                                capture_output=True, text=True).stdout
    except (OSError, subprocess.CalledProcessError) as error:
        raise ReportError(f"cannot name the commit: {error}")
    return head + ("-dirty" if status.strip() else "")


def table(header, rows):
    """Rows in columns, the first left-aligned and the others right-aligned."""
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = []
    for index, row in enumerate([header] + rows):
        cells = []
        for column, value in enumerate(row):
            text = str(value)
            cells.append(text.ljust(widths[column]) if column == 0 else text.rjust(widths[column]))
        lines.append("  ".join(cells).rstrip())
        if index == 0:
            lines.append("  ".join("-" * width for width in widths))
    return lines


def blocks(text):
    """Blocks between '@@ PATH' and '@@ END' lines, as (header words, body)."""
    found = []
    header = None
    body = []
    for line in text.splitlines():
        if line.startswith("@@ PATH "):
            header = line.split()[2:]
            body = []
        elif line.startswith("@@ END"):
            if header is None:
                raise ReportError("'@@ END' without '@@ PATH'")
            found.append((header, "\n".join(body)))
            header = None
        elif header is not None:
            body.append(line)
    if header is not None:
        raise ReportError(f"path {' '.join(header)} has no end")
    return found


def parse(text):
    """Figures of one reported path, or None where the timer found none."""
    if "No paths found" in text or "Startpoint:" not in text:
        return None
    lines = text.splitlines()
    path = {"text": lines}
    for line in lines:
        if line.startswith("Startpoint:"):
            path["start"] = line.split()[1]
        elif line.startswith("Endpoint:"):
            path["end"] = line.split()[1]
        elif line.startswith("Path Type:"):
            path["type"] = line.split()[2]
        match = SLACK.match(line)
        if match:
            path["slack"] = float(match.group(1))
    if "slack" not in path or "type" not in path:
        raise ReportError("a path without slack or type:\n" + text)

    # The arrival part ends at 'data arrival time', the required part at
    # 'data required time'.
    arrival_end = next(i for i, line in enumerate(lines) if line.strip().endswith("data arrival time"))
    required_end = next(i for i, line in enumerate(lines) if i > arrival_end
                        and line.strip().endswith("data required time"))
    header_end = next(i for i, line in enumerate(lines) if line.startswith("----"))
    launch = _rows(lines[header_end + 1:arrival_end])
    capture = _rows(lines[arrival_end + 1:required_end])

    # Launch side: the data starts at the startpoint's output or the input delay.
    start_index = None
    for index, row in enumerate(launch):
        if row["pin"] == "input external delay":
            start_index = index
            break
    path["from_port"] = start_index is not None
    if start_index is None:
        own = [i for i, row in enumerate(launch) if row["pin"].startswith(path["start"] + "/")]
        if len(own) < 2:
            raise ReportError(f"no clock and data pin of {path['start']} in its path")
        start_index = own[1]
    launch_clock = [row for row in launch[:start_index] if not row["term"]]
    path["launch_clock"] = launch_clock[-1]["time"]
    path["launch_edge"] = launch[0]["time"]
    path["data"] = [row for row in launch[start_index:] if not row["term"]]
    path["arrival"] = path["data"][-1]["time"]

    # Capture side: the last pin of the clock, then the terms of the check.
    capture_clock = []
    for row in capture:
        if row["term"]:
            if row["pin"].startswith(("clock uncertainty", "clock reconvergence", "library", "output external")):
                path.setdefault("terms", {})[row["pin"]] = row["delay"]
            elif row["pin"].startswith("clock ") and "edge" in row["pin"]:
                path["capture_edge"] = row["time"]
            continue
        capture_clock.append(row)
    path["capture_clock"] = capture_clock[-1]["time"] if capture_clock else None

    # Trees part after the last pin that both clock paths share.
    shared = None
    for first, second in zip(launch_clock, capture_clock):
        if first["pin"] != second["pin"]:
            break
        shared = (first, second)
    path["shared"] = shared
    return path


def _rows(lines):
    rows = []
    for line in lines:
        match = POINT.match(line)
        if match:
            rows.append({"delay": float(match.group(1)), "time": float(match.group(2)), "edge": match.group(3),
                         "pin": match.group(4), "cell": match.group(5) or "", "term": False})
            continue
        match = TERM.match(line)
        if match:
            rows.append({"delay": float(match.group(1)), "time": float(match.group(2)), "edge": match.group(3) or "",
                         "pin": match.group(4), "cell": "", "term": True})
    return rows


def summary(path, stages=3):
    """A few lines with the clock arrivals and what limits the path."""
    check = "setup" if path["type"] == "max" else "hold"
    capture = path["capture_clock"]
    lines = [f"  slack {path['slack']:.1f} ps ({check})",
             f"  from {path['start']}",
             f"  to   {path['end']}"]
    if capture is None:
        lines.append(f"  launch clock {path['launch_clock'] - path['launch_edge']:.1f} ps, "
                     "captured at an output port")
    else:
        launch = path["launch_clock"] - path["launch_edge"]
        capture = capture - path.get("capture_edge", 0.0)
        # An input delay counts from the clock at its reference register.
        launch_name = "input delay reference clock" if path["from_port"] else "launch clock"
        lines.append(f"  {launch_name} {launch:.1f} ps, capture clock {capture:.1f} ps, "
                     f"capture minus launch {capture - launch:+.1f} ps")
    if path["shared"]:
        first, second = path["shared"]
        lines.append(f"  clock paths part after {first['pin']} ({first['time'] - path['launch_edge']:.1f} ps launch, "
                     f"{second['time'] - path.get('capture_edge', 0.0):.1f} ps capture)")
    else:
        lines.append("  clock paths share no pin")
    data = path["arrival"] - path["launch_clock"]
    terms = ", ".join(f"{name} {value:+.1f}" for name, value in path.get("terms", {}).items())
    lines.append(f"  data path {data:.1f} ps" + (f"; {terms}" if terms else ""))
    # Hold buffers are named by repair, so their share of the path can be read.
    buffers = [row for row in path["data"] if HOLD_BUFFER.search(row["pin"])]
    if buffers:
        delay = sum(row["delay"] for row in buffers)
        sign = 1.0 if check == "setup" else -1.0
        count = f"{len(buffers)} hold buffers add" if len(buffers) > 1 else "1 hold buffer adds"
        them = "them" if len(buffers) > 1 else "it"
        lines.append(f"  {count} {delay:.1f} ps. Without {them} the slack would be about "
                     f"{path['slack'] + sign * delay:.1f} ps.")
    by_cell = {}
    for row in path["data"]:
        if row["cell"]:
            cell = re.sub(r"_ASAP7_75t_[A-Z]+$", "", row["cell"])
            count, delay = by_cell.get(cell, (0, 0.0))
            by_cell[cell] = (count + 1, delay + row["delay"])
    heaviest = sorted(by_cell.items(), key=lambda item: item[1][1], reverse=True)[:stages]
    lines.append("  by cell: " + "; ".join(f"{cell} {count} stages {delay:.1f} ps"
                                          for cell, (count, delay) in heaviest))
    largest = sorted(path["data"], key=lambda row: row["delay"], reverse=True)[:stages]
    lines.append("  largest stages: " + "; ".join(
        f"{row['delay']:.1f} {row['pin']}" + (f" ({row['cell']})" if row["cell"] else "") for row in largest))
    return lines


def trimmed(path):
    """The report without blank lines, group lines and the repeated totals."""
    kept = []
    for line in path["text"]:
        if not line.strip() or line.startswith("Path Group:"):
            continue
        kept.append(line)
    # The last block repeats required and arrival time before the slack.
    slack_line = max(i for i, line in enumerate(kept) if SLACK.match(line))
    repeated = kept[slack_line - 4:slack_line]
    if (len(repeated) == 4 and repeated[0].startswith("----") and repeated[3].startswith("----")
            and repeated[1].strip().endswith("data required time")
            and repeated[2].strip().endswith("data arrival time")):
        return kept[:slack_line - 4] + [kept[slack_line]]
    return kept
