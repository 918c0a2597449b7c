"""Plants one listed one-line fault in a copy of its RTL file.

The fault list is a JSON list of entries with id, file, line, old, new, run
and expect. The line must read exactly old (leading blanks aside), or the
entry is stale and nothing is planted. The copy goes into the folder given,
with files.f (the bench's file list with the copy in place of the file), run
(the bench run) and expect (text that an error line of the run must hold).
"""
import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--faults", required=True, help="JSON list of faults")
    parser.add_argument("--id", required=True, help="the fault to plant")
    parser.add_argument("--files", required=True, help="the bench's file list")
    parser.add_argument("--dir", required=True, help="folder for the copy")
    args = parser.parse_args()

    with open(args.faults) as handle:
        faults = json.load(handle)
    found = [fault for fault in faults if fault.get("id") == args.id]
    if len(found) != 1:
        print(f"plant: {len(found)} faults named {args.id} in {args.faults}")
        return 1
    fault = found[0]
    for key in ("file", "line", "old", "new", "run", "expect"):
        if key not in fault or fault[key] in ("", None):
            print(f"plant: fault {args.id} has no {key}")
            return 1
    if fault["old"].strip() == fault["new"].strip():
        print(f"plant: fault {args.id} changes nothing")
        return 1

    with open(fault["file"]) as handle:
        lines = handle.read().split("\n")
    index = int(fault["line"]) - 1
    if index < 0 or index >= len(lines) or lines[index].strip() != fault["old"].strip():
        got = lines[index].strip() if 0 <= index < len(lines) else "(no such line)"
        print(f"plant: {fault['file']} line {fault['line']} reads {got!r}, not {fault['old'].strip()!r}")
        return 1
    indent = lines[index][: len(lines[index]) - len(lines[index].lstrip())]
    lines[index] = indent + fault["new"].strip()

    os.makedirs(args.dir, exist_ok=True)
    copy = os.path.join(args.dir, os.path.basename(fault["file"]))
    with open(copy, "w") as handle:
        handle.write("\n".join(lines))
    with open(args.files) as handle:
        entries = [entry.rstrip("\n") for entry in handle]
    if entries.count(fault["file"]) != 1:
        print(f"plant: {fault['file']} is listed {entries.count(fault['file'])} times in {args.files}, not once")
        return 1
    with open(os.path.join(args.dir, "files.f"), "w") as handle:
        for entry in entries:
            handle.write((copy if entry == fault["file"] else entry) + "\n")
    with open(os.path.join(args.dir, "run"), "w") as handle:
        handle.write(fault["run"] + "\n")
    with open(os.path.join(args.dir, "expect"), "w") as handle:
        handle.write(fault["expect"] + "\n")
    print(f"plant: {args.id}: {fault['file']} line {fault['line']} now reads {fault['new'].strip()!r}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
