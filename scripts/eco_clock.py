import argparse
import csv
import os
import re
import statistics
import sys

SESSIONS = ("func_slow", "func_fast")


def read_sinks(path):
    """Clock arrival of each sink pin, late and early, from a clock report table."""
    if not os.path.exists(path):
        raise ValueError(f"{path}: missing")
    sinks = {}
    with open(path) as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        for row in reader:
            if row.get("record") != "sink":
                continue
            try:
                sinks[row["pin"]] = (float(row["early"]), float(row["late"]))
            except (KeyError, TypeError, ValueError):
                raise ValueError(f"{path}: cannot read the sink line {row}")
    if not sinks:
        raise ValueError(f"{path}: no sink lines")
    return sinks


def leaf_sinks(def_path, leaf):
    """Clock pins on the net that the leaf buffer's output drives, from the DEF."""
    text = open(def_path).read()
    nets = text[text.index("\nNETS"):text.index("\nEND NETS")]
    for block in nets.split(";"):
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", block)
        names = [(inst.replace("\\", ""), pin) for inst, pin in pins]
        if (leaf, "Y") in names:
            return [f"{inst}/{pin}" for inst, pin in names if pin == "CLK"]
    raise ValueError(f"{def_path}: no net is driven by {leaf}/Y")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="clock tables of the frozen top")
    parser.add_argument("--after", required=True, help="clock tables of the ECO'd top")
    parser.add_argument("--def", dest="def_path", required=True, help="the ECO'd top's DEF")
    parser.add_argument("--report", required=True, help="the ECO script's report")
    parser.add_argument("--new", default="u_trk_stat/", help="name prefix of the new flops")
    parser.add_argument("--limit", type=float, default=10.0, help="ps between new flops and neighbours")
    args = parser.parse_args()

    neighbour = None
    with open(args.report) as stream:
        for line in stream:
            fields = line.split()
            if fields and fields[0] == "leaf_buffer":
                neighbour = fields[-1]
    if neighbour is None:
        print(f"FAIL: {args.report} names no leaf buffer")
        return 1

    failed = False
    try:
        neighbours = leaf_sinks(args.def_path, neighbour)
        for session in SESSIONS:
            before = read_sinks(os.path.join(args.before, f"{session}.tsv"))
            after = read_sinks(os.path.join(args.after, f"{session}.tsv"))
            new = [after[pin][1] for pin in after if pin.startswith(args.new)]
            near = [after[pin][1] for pin in neighbours if pin in after]
            if not new or not near:
                print(f"FAIL: {session}: {len(new)} new flops and {len(near)} neighbours timed")
                failed = True
                continue
            gap = statistics.mean(new) - statistics.mean(near)
            verdict = "PASS" if abs(gap) <= args.limit else "FAIL"
            failed |= verdict == "FAIL"
            print(f"{verdict}: {session}: new flops {min(new):.1f} to {max(new):.1f} ps, "
                  f"neighbours on {neighbour} {min(near):.1f} to {max(near):.1f} ps, "
                  f"means {gap:+.1f} ps apart (limit {args.limit:.1f})")
            shifts = sorted(((after[pin][1] - before[pin][1], pin) for pin in before if pin in after),
                            key=lambda item: -abs(item[0]))
            lost = [pin for pin in before if pin not in after]
            print(f"note: {session}: {len(shifts)} sinks in both, late arrival moved by at most "
                  f"{abs(shifts[0][0]):.1f} ps ({shifts[0][1]}), {len(lost)} sinks gone")
    except ValueError as error:
        print(f"FAIL: {error}")
        return 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
