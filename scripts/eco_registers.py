import argparse
import json
import re
import sys

from netlist import NetlistError, read_verilog

REGISTER_CELL = re.compile(r"^(DFF|SDF)")
REGISTER_LINE = re.compile(r"^\s*((?:DFF|SDF)\S*)\s+\\?(\S+)\s*\(", re.MULTILINE)
NAME_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
LIST_LINE = re.compile(r"^([A-Za-z_][\w.]*)(?:\[(\d+)(?::(\d+))?\])?$")


# NETLIST REGISTERS
def clock_port(modules, path, pin_net):
    """Follows a clock pin's net up the hierarchy to a port of the top."""
    net = pin_net
    for depth in range(len(path) - 1, -1, -1):
        module, instance = path[depth]
        net = module.canonical(net)
        if depth == 0:
            if module.directions.get(net) != "input":
                raise NetlistError(f"clock net {net} is not an input of {module.name}")
            return net
        if net not in module.directions:
            raise NetlistError(f"clock net {net} of {module.name} is not a port")
        net = instance.pins.get(net)
        if net is None:
            raise NetlistError(f"port {pin_net} of {instance.name} is not connected")
    return net


def netlist_registers(modules, top):
    registers = {}

    def walk(path, prefix):
        module = path[-1][0]
        for instance in module.instances:
            name = prefix + instance.name
            if instance.cell in modules:
                walk(path + [(modules[instance.cell], instance)], name + ".")
            elif REGISTER_CELL.match(instance.cell):
                registers[name] = (instance, clock_port(modules, path, instance.pins["CLK"]))

    walk([(modules[top], None)], "")
    return registers


def reading_registers(text):
    return {name for cell, name in REGISTER_LINE.findall(text)}


def counterparts(args):
    with open(args.reading) as handle:
        text = handle.read()
    modules = read_verilog(args.netlist)
    if args.top not in modules:
        raise NetlistError(f"{args.netlist} has no module {args.top}")
    patched = netlist_registers(modules, args.top)
    frozen = reading_registers(text)

    added = sorted(set(patched) - frozen)
    removed = sorted(frozen - set(patched))
    cells = []
    for index, name in enumerate(added):
        instance, clock = patched[name]
        pins = set(instance.pins)
        if pins == {"CLK", "D", "QN"}:
            output, inversion = "QN", "~"
        elif pins == {"CLK", "D", "Q"}:
            output, inversion = "Q", ""
        else:
            raise NetlistError(f"{name}: a {instance.cell} with pins {sorted(pins)} cannot be held")
        data = f"\\hold_{index}_data "
        state = f"\\hold_{index}_state "
        cells.append(f"  wire {data};\n  wire {state};\n  assign {data}= {inversion}{state};\n"
                     f"  {instance.cell} \\{name}  (.CLK({clock}),.D({data}),.{output}({state}));\n")

    # Holding registers that nothing reads leave the frozen function as it is.
    end = text.rfind("endmodule")
    if end < 0:
        raise NetlistError(f"{args.reading} has no endmodule")
    with open(args.output, "w") as handle:
        handle.write(text[:end] + "".join(cells) + text[end:])

    print(f"registers of the frozen reading: {len(frozen)}, of the patched netlist: {len(patched)}")
    print(f"new registers, held in the frozen reading: {len(added)}")
    for line in group(NAME_SUFFIX.sub("", name) for name in added):
        print(f"  {line}")
    if removed:
        print(f"registers that the patch removes: {len(removed)}")
        for line in group(NAME_SUFFIX.sub("", name) for name in removed):
            print(f"  {line}")
    return 0


# EXPECTED LIST
def expand(path):
    bits = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            match = LIST_LINE.match(line)
            if not match:
                raise ValueError(f"{path}:{number}: cannot read {line!r}")
            name, high, low = match.groups()
            if high is None:
                names = [name]
            else:
                high = int(high)
                low = high if low is None else int(low)
                step = -1 if high >= low else 1
                names = [f"{name}[{index}]" for index in range(high, low + step, step)]
            for bit in names:
                if bit in bits:
                    raise ValueError(f"{path}:{number}: {bit} is listed twice")
                bits[bit] = line
    return bits


def register_of(point):
    """u_x.data[3]$_DFFE_PP_:data gives u_x.data[3]; a port gives None."""
    name = point.rpartition(":")[0]
    if not name or not NAME_SUFFIX.search(name):
        return None
    return NAME_SUFFIX.sub("", name)


def group(bits):
    """Bits of one bus in a row, as name[high:low]."""
    buses = {}
    for bit in bits:
        match = re.match(r"^(.*)\[(\d+)\]$", bit)
        if match:
            buses.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            buses.setdefault(bit, [])
    lines = []
    for name in sorted(buses):
        indexes = sorted(buses[name], reverse=True)
        if not indexes:
            lines.append(name)
            continue
        start = previous = indexes[0]
        for index in indexes[1:] + [None]:
            if index is not None and index == previous - 1:
                previous = index
                continue
            lines.append(f"{name}[{start}]" if start == previous else f"{name}[{start}:{previous}]")
            if index is not None:
                start = previous = index
    return lines


# REPORT AGAINST THE LIST
def compare(args):
    expected = expand(args.expected)
    try:
        with open(args.report) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"registers: no report: {error}")
        return 1

    problems = []
    if args.exit_code not in (0, 1):
        problems.append(f"the checker gave no answer (exit code {args.exit_code}, {report.get('verdict')}: "
                        f"{report.get('why')})")
    comparison = report.get("comparison", {})
    diagnosis = report.get("diagnosis", {})
    compared = comparison.get("compare_points_compared", 0)
    comparable = comparison.get("compare_points_comparable", 0)
    if comparable == 0 or compared != comparable:
        problems.append(f"{compared} of {comparable} points compared")
    if comparison.get("differences_truncated"):
        problems.append("the list of differences is cut short")
    if diagnosis.get("undecided", 0):
        problems.append(f"{diagnosis['undecided']} points undecided")
    for point in diagnosis.get("open", []):
        problems.append(f"open point {point}")
    unmatched = {}
    for entry in diagnosis.get("unmatched", []):
        key = f"{entry.get('design')} registers without partner ({entry.get('cause')})"
        unmatched.setdefault(key, []).append(NAME_SUFFIX.sub("", entry.get("register", "")))
    for key, names in unmatched.items():
        problems.append(f"{len(names)} {key}: {', '.join(group(names))}")
    for note in diagnosis.get("notes", []):
        if "not compared" in note:
            problems.append(note)
    for design in report.get("designs", []):
        points = design.get("compare_points", {})
        for key in ("one_sided", "open", "broken"):
            if points.get(key, 0):
                problems.append(f"{design.get('role')}: {points[key]} points {key.replace('_', '-')}")
        skipped = {key: value for key, value in points.get("skipped", {}).items() if value}
        if skipped:
            problems.append(f"{design.get('role')}: points skipped {skipped}")

    print(f"points compared: {compared} of {comparable}, undecided: {diagnosis.get('undecided', 0)}")
    if problems:
        for problem in problems:
            print(f"registers: {problem}")
        print(f"registers: FAIL, the comparison is not complete ({args.report})")
        return 1

    differences = comparison.get("differences", [])
    if args.exit_code == 1 and not differences:
        problems.append("the checker found a difference but lists none")
    if args.exit_code == 0 and differences:
        problems.append("the checker passed but lists differences")
    differing = set()
    for difference in differences:
        register = register_of(difference.get("candidate", ""))
        if register is None:
            problems.append(f"a point that is no register differs: {difference.get('candidate')}")
        else:
            differing.add(register)

    unexpected = sorted(differing - set(expected))
    equal = sorted(set(expected) - differing)
    listed = sorted(differing & set(expected))
    print(f"registers that differ: {len(differing)}, listed: {len(expected)}")
    for line in group(listed):
        print(f"  differs, listed:      {line}")
    for line in group(unexpected):
        print(f"  differs, not listed:  {line}")
    for line in group(equal):
        print(f"  listed, found equal:  {line}")
    if unexpected:
        problems.append(f"{len(unexpected)} registers differ that {args.expected} does not list")
    if equal:
        problems.append(f"{len(equal)} registers of {args.expected} are equal")
    for problem in problems:
        print(f"registers: {problem}")
    print(f"registers: {'FAIL' if problems else 'PASS'} ({args.report})")
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    held = commands.add_parser("counterparts")
    held.add_argument("--reading", required=True)
    held.add_argument("--netlist", required=True)
    held.add_argument("--top", required=True)
    held.add_argument("--output", required=True)
    listed = commands.add_parser("compare")
    listed.add_argument("--report", required=True)
    listed.add_argument("--expected", required=True)
    listed.add_argument("--exit-code", type=int, required=True)
    args = parser.parse_args()
    try:
        if args.command == "counterparts":
            return counterparts(args)
        return compare(args)
    except (OSError, NetlistError, ValueError) as error:
        print(f"registers: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
