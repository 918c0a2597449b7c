import argparse
import re
import sys

from netlist import Connectivity, NetlistError, read_lef_directions, read_verilog

PASS_THROUGH = re.compile(r"^(BUF|HB\d|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDFH")
CLOCK_GATE = re.compile(r"^ICG")
PORT_BIT = re.compile(r"^(\w+)\[(\d+)\]$")


class ChainError(Exception):
    pass


class Segment:
    """One chain from a scan input of a module to the scan output it reaches."""

    def __init__(self):
        self.flops = 0
        self.inversions = 0
        self.end = None
        self.clocks = set()


class Tracer:
    def __init__(self, modules, lef_directions, scan_enable):
        self.modules = modules
        self.lef_directions = lef_directions
        self.scan_enable = scan_enable
        self.connectivity = {}
        self.segments = {}
        self.visited = {}
        self.problems = []
        self.covered = set()

    def nets(self, module):
        if module.name not in self.connectivity:
            self.connectivity[module.name] = Connectivity(module, self.modules, self.lef_directions)
        return self.connectivity[module.name]

    # CHAIN ELEMENTS REACHED FROM A NET
    def terminals(self, module, net):
        nets = self.nets(module)
        found = []
        pending = [(module.canonical(net), 0)]
        seen = set()
        while pending:
            current, parity = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in nets.loads.get(current, []):
                if instance is None:
                    if pin.startswith("scan_out["):
                        found.append(("port", pin, parity))
                    continue
                if PASS_THROUGH.match(instance.cell) and pin == "A":
                    output = instance.pins.get("Y")
                    if output is not None:
                        flip = 1 if INVERTING.match(instance.cell) else 0
                        pending.append((module.canonical(output), parity ^ flip))
                elif SCAN_FLOP.match(instance.cell) and pin == "SI":
                    found.append(("flop", instance, parity))
                elif instance.cell in self.modules and pin.startswith("scan_in["):
                    found.append(("block", (instance, pin), parity))
        return found

    # CLOCK AND ENABLE ROOTS
    def root(self, module, net):
        """The input port behind a net, through buffers, inverters and clock gates."""
        nets = self.nets(module)
        for _ in range(10000):
            driver = nets.driver(net)
            if driver is None:
                return None
            instance, pin = driver
            if instance is None:
                return pin
            if PASS_THROUGH.match(instance.cell):
                net = instance.pins.get("A")
            elif CLOCK_GATE.match(instance.cell):
                net = instance.pins.get("CLK")
            else:
                return f"{instance.name}/{pin}"
            if net is None:
                return None
        return None

    def parent_root(self, module, instance, port):
        net = instance.pins.get(port)
        return None if net is None else self.root(module, net)

    # ONE MODULE'S CHAIN FROM ONE SCAN INPUT
    def segment(self, module, port):
        key = (module.name, port)
        if key in self.segments:
            return self.segments[key]
        segment = Segment()
        self.segments[key] = segment
        visited = self.visited.setdefault(module.name, set())
        net = module.canonical(port)
        where = f"{module.name}: {port}"
        while True:
            found = self.terminals(module, net)
            if not found:
                raise ChainError(f"{where}: the chain stops at net {net} after {segment.flops} flops")
            if len(found) > 1:
                names = ", ".join(describe(item) for item in found[:4])
                raise ChainError(f"{where}: net {net} reaches several scan inputs ({names})")
            kind, item, parity = found[0]
            segment.inversions += parity
            if kind == "port":
                segment.end = item
                return segment
            if kind == "flop":
                if item.name in visited:
                    raise ChainError(f"{where}: flop {item.name} is reached twice")
                visited.add(item.name)
                segment.flops += 1
                segment.inversions += 1
                clock = self.root(module, item.pins.get("CLK", ""))
                segment.clocks.add(clock)
                net = item.pins.get("QN")
                if net is None:
                    raise ChainError(f"{where}: flop {item.name} drives no net")
                continue
            instance, pin = item
            used = self.visited.setdefault(("block", module.name), set())
            if (instance.name, pin) in used:
                raise ChainError(f"{where}: {instance.name}/{pin} is reached twice")
            used.add((instance.name, pin))
            inner = self.segment(self.modules[instance.cell], pin)
            segment.flops += inner.flops
            segment.inversions += inner.inversions
            for clock in inner.clocks:
                segment.clocks.add(self.parent_root(module, instance, clock))
            net = instance.pins.get(inner.end)
            if net is None:
                raise ChainError(f"{where}: {instance.name}/{inner.end} is not connected")

    # FLOPS, ENABLES AND BLOCK PINS THAT NO CHAIN SERVES
    def coverage(self, module):
        if module.name in self.covered:
            return
        self.covered.add(module.name)
        visited = self.visited.get(module.name, set())
        used = self.visited.get(("block", module.name), set())
        for instance in module.instances:
            if SCAN_FLOP.match(instance.cell):
                if instance.name not in visited:
                    self.problems.append(f"{module.name}: flop {instance.name} is on no chain")
                enable = self.root(module, instance.pins.get("SE", ""))
                if enable != self.scan_enable:
                    self.problems.append(f"{module.name}: flop {instance.name} SE comes from {enable}")
            elif CLOCK_GATE.match(instance.cell):
                enable = self.root(module, instance.pins.get("SE", ""))
                if enable != self.scan_enable:
                    self.problems.append(f"{module.name}: clock gate {instance.name} SE comes from {enable}")
            elif instance.cell in self.modules:
                inner = self.modules[instance.cell]
                for pin in inner.directions:
                    if pin.startswith("scan_in[") and (instance.name, pin) not in used:
                        self.problems.append(f"{module.name}: {instance.name}/{pin} is on no chain")
                enable = self.parent_root(module, instance, self.scan_enable)
                if enable != self.scan_enable:
                    self.problems.append(f"{module.name}: {instance.name}/{self.scan_enable} comes from {enable}")
                self.coverage(inner)


def describe(item):
    kind, target, _ = item
    if kind == "flop":
        return target.name
    if kind == "block":
        return f"{target[0].name}/{target[1]}"
    return target


def port_index(name):
    match = PORT_BIT.match(name)
    return int(match.group(2)) if match else -1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--clocks", nargs="+", required=True,
                        help="clock ports in the order that the bench numbers them")
    parser.add_argument("--chains", type=int, required=True, help="scan inputs that the top must have")
    parser.add_argument("--chain-clock", nargs="+", default=[],
                        help="FIRST-LAST=CLOCK or INDEX=CLOCK, the clock that chains must have")
    parser.add_argument("--parameters", required=True, help="SystemVerilog include for the bench")
    args = parser.parse_args()

    # NETLISTS
    try:
        modules = {}
        for path in args.netlist:
            modules.update(read_verilog(path))
        lef_directions = read_lef_directions(args.lef)
    except (NetlistError, OSError) as error:
        print(f"scan chains: {error}")
        return 1
    if args.top not in modules:
        print(f"scan chains: no module {args.top}")
        return 1
    top = modules[args.top]
    inputs = sorted((port for port in top.directions if port.startswith("scan_in[")), key=port_index)
    if len(inputs) != args.chains:
        print(f"scan chains: {args.top} has {len(inputs)} scan inputs, not {args.chains}")
        return 1

    expected_clocks = {}
    for entry in args.chain_clock:
        span, clock = entry.split("=")
        first, _, last = span.partition("-")
        for index in range(int(first), int(last or first) + 1):
            expected_clocks[index] = clock

    # CHAINS
    tracer = Tracer(modules, lef_directions, args.scan_enable)
    rows = []
    for port in inputs:
        index = port_index(port)
        try:
            segment = tracer.segment(top, port)
        except (ChainError, NetlistError) as error:
            tracer.problems.append(str(error))
            rows.append((index, None))
            continue
        if segment.end != f"scan_out[{index}]":
            tracer.problems.append(f"{port} leads to {segment.end}")
        if len(segment.clocks) != 1 or not segment.clocks <= set(args.clocks):
            tracer.problems.append(f"{port}: flops on clocks {sorted(map(str, segment.clocks))}")
        elif index in expected_clocks and segment.clocks != {expected_clocks[index]}:
            tracer.problems.append(f"{port}: flops on {next(iter(segment.clocks))}, not {expected_clocks[index]}")
        rows.append((index, segment))
    try:
        tracer.coverage(top)
    except NetlistError as error:
        tracer.problems.append(str(error))

    # TABLE
    print(f"{'chain':>5}  {'clock':<9} {'flops':>6}  {'inverts':<7}  end")
    for index, segment in rows:
        if segment is None:
            print(f"{index:>5}  {'-':<9} {'-':>6}  {'-':<7}  broken")
            continue
        clock = ",".join(sorted(map(str, segment.clocks)))
        print(f"{index:>5}  {clock:<9} {segment.flops:>6}  {'yes' if segment.inversions % 2 else 'no':<7}  "
              f"{segment.end}")

    # BENCH PARAMETERS
    # A broken chain gets length 0, which the bench takes as a failure.
    lengths, inverts, clocks = [], [], []
    for index, segment in rows:
        good = segment is not None and len(segment.clocks) == 1 and next(iter(segment.clocks)) in args.clocks
        lengths.append(str(segment.flops if good else 0))
        inverts.append(str(segment.inversions % 2 if good else 0))
        clocks.append(str(args.clocks.index(next(iter(segment.clocks))) if good else 0))
    with open(args.parameters, "w") as handle:
        handle.write(f"localparam int CHAINS = {len(rows)};\n")
        handle.write(f"localparam int CHAIN_LENGTH [CHAINS] = '{{{', '.join(lengths)}}};\n")
        handle.write(f"localparam bit CHAIN_INVERTS [CHAINS] = '{{{', '.join(inverts)}}};\n")
        handle.write(f"localparam int CHAIN_CLOCK [CHAINS] = '{{{', '.join(clocks)}}};\n")

    for problem in tracer.problems[:40]:
        print(f"problem: {problem}")
    if len(tracer.problems) > 40:
        print(f"problem: {len(tracer.problems) - 40} more")
    if tracer.problems:
        print(f"scan chains: FAIL, {len(tracer.problems)} problems")
        return 1
    print(f"scan chains: PASS, {len(rows)} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
