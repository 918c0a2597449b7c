import argparse
import re
import sys

DESIGN = "c2c_tb.dut."
WRAPPER_PROBE = ".gate_edges_wrapper"
CELL_PROBE = ".gate_edges_cell"
CELL_SUFFIX = ".g_cell.u_cell"
LANE = re.compile(r"^u_lane(\d+)\.")
RULE = re.compile(r"^gate-edges rule (\S+) kind (\w+) cycles (\d+) edges (\d+) needs (\d+) "
                  r"extra (\d+) missing (\d+) unknown (\d+) misaligned (\d+) test (\d+)$")
COUNTS = ("cycles", "edges", "needs", "extra", "missing", "unknown", "misaligned", "test")


def relative(path):
    return path[len(DESIGN):] if path.startswith(DESIGN) else path


def read_log(path, problems):
    wrappers = []
    cells = []
    rules = {}
    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip()
            if not line.startswith("gate-edges "):
                continue
            words = line.split()
            if len(words) == 3 and words[1] == "wrapper" and words[2].endswith(WRAPPER_PROBE):
                wrappers.append(relative(words[2][:-len(WRAPPER_PROBE)]))
                continue
            if len(words) == 3 and words[1] == "cell" and words[2].endswith(CELL_PROBE):
                cells.append(relative(words[2][:-len(CELL_PROBE)]))
                continue
            match = RULE.match(line)
            if not match:
                problems.append(f"line {number} is not read: {line}")
                continue
            gate = relative(match.group(1))
            if gate in rules:
                problems.append(f"{gate} has two rules")
            rules[gate] = {"kind": match.group(2)}
            rules[gate].update({name: int(value) for name, value in zip(COUNTS, match.groups()[2:])})
    return wrappers, cells, rules


def check_inventory(wrappers, cells, rules, args, problems):
    if not wrappers:
        problems.append("no gate wrappers found")
    if len(set(wrappers)) != len(wrappers):
        problems.append("a gate wrapper is reported twice")
    wrapper_set = set(wrappers)
    cell_owner = {}
    for cell in cells:
        owner = cell[:-len(CELL_SUFFIX)] if cell.endswith(CELL_SUFFIX) else None
        if owner not in wrapper_set:
            problems.append(f"clock gate cell {cell} is not the cell of a gate wrapper")
        elif owner in cell_owner:
            problems.append(f"{owner} holds more than one clock gate cell")
        else:
            cell_owner[owner] = cell
    for gate in wrappers:
        if gate not in cell_owner:
            problems.append(f"{gate} holds no clock gate cell")
        if gate not in rules:
            problems.append(f"{gate} has no rule")
    for gate in rules:
        if gate not in wrapper_set:
            problems.append(f"rule for {gate}, which is not a gate wrapper")

    lanes = {}
    top = 0
    for gate in wrappers:
        match = LANE.match(gate)
        if match:
            lanes[int(match.group(1))] = lanes.get(int(match.group(1)), 0) + 1
        else:
            top += 1
    if sorted(lanes) != list(range(args.lanes)):
        problems.append(f"gates found in lanes {sorted(lanes)}, expected lanes 0 to {args.lanes - 1}")
    for lane, count in sorted(lanes.items()):
        if count != args.lane_gates:
            problems.append(f"lane {lane} has {count} gates, expected {args.lane_gates}")
    if top != args.top_gates:
        problems.append(f"the top has {top} gates outside the lanes, expected {args.top_gates}")


def check_rule(gate, counts, problems):
    if counts["cycles"] == 0:
        problems.append(f"{gate}: no functional cycle of its clock was counted")
    if counts["edges"] != counts["needs"]:
        problems.append(f"{gate}: {counts['edges']} edges against {counts['needs']} needs")
    if counts["extra"]:
        problems.append(f"{gate}: edges in cycles without a load ({counts['extra']})")
    if counts["missing"]:
        problems.append(f"{gate}: loads without an edge ({counts['missing']})")
    if counts["unknown"]:
        problems.append(f"{gate}: unknown load or clock in {counts['unknown']} cycles")
    if counts["misaligned"]:
        problems.append(f"{gate}: edges off the rising edge of its clock ({counts['misaligned']})")
    if counts["test"]:
        problems.append(f"{gate}: test pin not low in {counts['test']} functional cycles")


def table(rules, run):
    width = max([len(gate) for gate in rules] + [8])
    rows = [f"{'gate':<{width}}  {'kind':<8}  {'cycles':>8}  {'edges':>8}  {'needs':>8}  {'share':>7}"]
    for gate in sorted(rules):
        counts = rules[gate]
        share = 100.0 * counts["edges"] / counts["cycles"] if counts["cycles"] else 0.0
        rows.append(f"{gate:<{width}}  {counts['kind']:<8}  {counts['cycles']:>8}  {counts['edges']:>8}  "
                    f"{counts['needs']:>8}  {share:>6.2f}%")
    return [f"gate-edges {run}: edges of each gate against its loads, share of its clock's cycles"] + rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True, help="simulation log with the probes' lines")
    parser.add_argument("--run", required=True)
    parser.add_argument("--lanes", type=int, required=True)
    parser.add_argument("--lane-gates", type=int, required=True)
    parser.add_argument("--top-gates", type=int, required=True)
    parser.add_argument("--table", help="file for the table and the verdict")
    args = parser.parse_args()

    problems = []
    try:
        wrappers, cells, rules = read_log(args.log, problems)
    except OSError as error:
        print(f"gate-edges {args.run}: FAIL, {error}")
        return 1
    check_inventory(wrappers, cells, rules, args, problems)
    for gate in sorted(rules):
        check_rule(gate, rules[gate], problems)

    lines = table(rules, args.run) if rules else []
    lines += [f"gate-edges FAIL {problem}" for problem in problems]
    equal = sum(1 for counts in rules.values() if counts["edges"] == counts["needs"])
    if problems:
        lines.append(f"gate-edges {args.run}: FAIL, {len(problems)} problems, "
                     f"{equal} of {len(wrappers)} gates with edges equal to needs")
    else:
        lines.append(f"gate-edges {args.run}: PASS, {len(wrappers)} gates "
                     f"({args.lanes} lanes of {args.lane_gates} and {args.top_gates} at the top), "
                     f"edges equal needs in every cycle, each on a rising edge of its clock")
    print("\n".join(lines))
    if args.table:
        with open(args.table, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
