import argparse
import re
import sys

import netlist

CONSTANTS = ("1'b0", "1'b1", "1'bx", "1'bz")
MAX_HOPS = 1000


class Design:
    """Flat nets of a possibly hierarchical netlist, with their drivers."""

    def __init__(self, modules, top, directions_of, lef):
        self.modules = modules
        self.directions_of = directions_of
        self.lef = lef
        self.parent = {}
        self.leaves = []                      # (path, instance, {pin: node})
        self.port_nodes = {}
        top_module = modules[top]
        for port, direction in top_module.directions.items():
            node = self.node("", top_module.canonical(port))
            self.port_nodes[node] = (port, direction)
        self.walk(top_module, "")
        self.drivers = {}
        for node, (port, direction) in self.port_nodes.items():
            if direction == "input":
                self.drivers.setdefault(self.find(node), []).append(("port", port))
        for path, instance, pins in self.leaves:
            for pin, node in pins.items():
                if self.direction(instance.cell, pin) == "output":
                    self.drivers.setdefault(self.find(node), []).append(("cell", (path, instance, pins, pin)))

    def node(self, path, net):
        if net in CONSTANTS:
            name = net
        else:
            name = path + net
        self.parent.setdefault(name, name)
        return name

    def find(self, name):
        root = name
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[name] != root:
            self.parent[name], name = root, self.parent[name]
        return root

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first == second:
            return
        # A constant stays the root, so that a tied net reads as the constant
        if second in CONSTANTS:
            first, second = second, first
        self.parent[second] = first

    def direction(self, cell, pin):
        return netlist.pin_direction(cell, pin, self.directions_of, self.lef)

    def walk(self, module, path):
        for instance in module.instances:
            child = self.modules.get(instance.cell)
            if child is None:
                pins = {pin: self.node(path, module.canonical(net)) for pin, net in instance.pins.items()}
                self.leaves.append((path, instance, pins))
                continue
            child_path = f"{path}{instance.name}/"
            for pin, net in instance.pins.items():
                inner = child.canonical(pin)
                self.join(self.node(path, module.canonical(net)), self.node(child_path, inner))
            self.walk(child, child_path)
        for net in list(module.aliases):
            self.join(self.node(path, net), self.node(path, module.canonical(net)))


def trace(design, node, buffers, inverters):
    """Source of a net through buffers and inverters, with the counts of each."""
    through = {"buffers": 0, "inverters": 0}
    for _ in range(MAX_HOPS):
        root = design.find(node)
        if root in CONSTANTS:
            return f"constant {root}", through
        drivers = design.drivers.get(root, [])
        if not drivers:
            return "no driver", through
        if len(drivers) > 1:
            return f"{len(drivers)} drivers", through
        kind, driver = drivers[0]
        if kind == "port":
            return f"port {driver}", through
        path, instance, pins, pin = driver
        inputs = [name for name in pins if design.direction(instance.cell, name) == "input"]
        if buffers.match(instance.cell) and len(inputs) == 1:
            through["buffers"] += 1
        elif inverters.match(instance.cell) and len(inputs) == 1:
            through["inverters"] += 1
        else:
            return f"{instance.cell} {path}{instance.name}/{pin}", through
        node = pins[inputs[0]]
    return f"no source within {MAX_HOPS} cells", through


def plural(count, noun):
    return f"{count} {noun}" if count == 1 else f"{count} {noun}s"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", default=[], help="cell and macro LEF, for pin directions")
    parser.add_argument("--ports", action="append", default=[],
                        help="netlist whose module ports give the directions of a hardened partition")
    parser.add_argument("--source", default="scan_en", help="port that must drive every test pin")
    parser.add_argument("--gates", type=int, required=True, help="clock gate cells expected in the netlist")
    parser.add_argument("--gate-cells", default=r"^ICGx")
    parser.add_argument("--buffers", default=r"^(BUF|HB)")
    parser.add_argument("--inverters", default=r"^(CK)?INV")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        modules = netlist.read_verilog(args.netlist)
        if args.top not in modules:
            raise netlist.NetlistError(f"no module {args.top}")
        directions_of = dict(modules)
        for path in args.ports:
            for name, module in netlist.read_verilog(path).items():
                directions_of.setdefault(name, module)
        design = Design(modules, args.top, directions_of, netlist.read_lef_directions(args.lef))
    except (OSError, netlist.NetlistError) as error:
        print(f"gate-test-pins {args.top}: FAIL, {error}")
        return 1

    gate_cells = re.compile(args.gate_cells)
    buffers = re.compile(args.buffers)
    inverters = re.compile(args.inverters)
    rows = []
    problems = []
    for path, instance, pins in design.leaves:
        if not gate_cells.match(instance.cell):
            continue
        name = f"{path}{instance.name}"
        if "SE" not in pins:
            rows.append((name, "-", "test pin unconnected", ""))
            problems.append(f"{name}: test pin unconnected")
            continue
        net = path + instance.pins["SE"]
        try:
            source, through = trace(design, pins["SE"], buffers, inverters)
        except netlist.NetlistError as error:
            source, through = f"unread ({error})", {"buffers": 0, "inverters": 0}
        chain = f"{plural(through['buffers'], 'buffer')}, {plural(through['inverters'], 'inverter')}"
        rows.append((name, net, source, chain))
        if source != f"port {args.source}":
            problems.append(f"{name}: test pin net {net} comes from {source}, not port {args.source}")
        elif through["inverters"] % 2:
            problems.append(f"{name}: test pin net {net} is port {args.source} inverted")

    if len(rows) != args.gates:
        problems.append(f"{len(rows)} clock gate cells found, expected {args.gates}")
    rows.sort()
    widths = [max([len(row[column]) for row in rows] + [len(title)])
              for column, title in enumerate(("instance", "SE net", "source"))]
    lines = [f"# Generated by scripts/gate_test_pins.py from {args.netlist}",
             f"{'instance':<{widths[0]}}  {'SE net':<{widths[1]}}  {'source':<{widths[2]}}  through"]
    for row in rows:
        lines.append(f"{row[0]:<{widths[0]}}  {row[1]:<{widths[1]}}  {row[2]:<{widths[2]}}  {row[3]}")
    lines += [f"gate-test-pins FAIL {problem}" for problem in problems]
    if problems:
        lines.append(f"gate-test-pins {args.top}: FAIL, {len(problems)} problems in {len(rows)} clock gate cells")
    else:
        lines.append(f"gate-test-pins {args.top}: PASS, every one of {len(rows)} clock gate cells "
                     f"takes its test pin from port {args.source}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[1:]))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
