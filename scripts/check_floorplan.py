import argparse
import fnmatch
import math
import re
import sys
import tomllib

import odb
import openroad

# TARGETS
# Sides are those of the fixed port lists. A lane's band-facing edge is its
# south edge in its own coordinates.
TARGETS = {
    "c2c_lane": {
        "utilization": (50.0, 56.0),
        "aspect": (1.8, 2.2),
        "sides": [
            ("clk", "south"), ("rst_n", "south"), ("scan_en", "south"),
            ("bc_*", "south"), ("sum_*", "south"),
            ("pix_*", "west"), ("scan_in*", "west"),
            ("res_*", "east"), ("scan_out*", "east"),
        ],
        "middle_third": ["bc_*", "sum_*"],
        "centre": ["clk"],
        "chains": {0: "clk", 1: "clk", 2: "clk", 3: "clk"},
        "supply_layer": "M6",
        "spare_groups": 27,
        "spare_clocks": [
            ("*", "sdfh_0", "clk", True),
            ("*", "sdfh_1", "clk", False),
        ],
    },
    "susak_c2c": {
        "utilization": (0.0, 100.0),
        "aspect": (0.4, 0.6),
        "sides": [
            ("clk", "west"), ("rst_n", "west"), ("ring_clk", "west"), ("ring_rst_n", "west"),
            ("pix*", "west"), ("ring_in*", "west"), ("scan_en", "west"), ("scan_in*", "west"),
            ("res*", "east"), ("ring_out*", "east"), ("scan_out*", "east"),
        ],
        "middle_third": [],
        "centre": [],
        "chains": {16: "clk", 17: "clk", 18: "ring_clk"},
        "supply_layer": "M9",
        "spare_groups": 25,
        "spare_clocks": [
            ("bridgering", "sdfh_*", "ring_clk", False),
            ("station", "sdfh_*", "ring_clk", False),
            ("*", "sdfh_*", "clk", False),
        ],
    },
}

# Members of every spare group and their masters, all RVT. The AO22 and an
# inverter make the group's 2:1 mux.
SPARE_MEMBERS = {
    "inv_0": "INVx1", "inv_1": "INVx1",
    "nand2_0": "NAND2x1", "nand2_1": "NAND2x1",
    "nor2_0": "NOR2x1", "nor2_1": "NOR2x1",
    "aoi22_0": "AOI22x1", "oai22_0": "OAI22x1", "xor2_0": "XOR2x1", "ao22_0": "AO22x1",
    "buf_0": "BUFx2", "buf_1": "BUFx4",
    "sdfh_0": "SDFHx1", "sdfh_1": "SDFHx1",
    "tielo_0": "TIELOx1",
}
SPARE_NAME = re.compile(r"^spare_([^_]+)_([a-z0-9]+_[0-9]+)$")

LAYER_LEVEL = {f"M{level}": level for level in range(1, 10)}


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, condition, text):
        if condition:
            self.passed += 1
            print(f"PASS: {text}")
        else:
            self.failed += 1
            print(f"FAIL: {text}")
        return condition


def read_config(path):
    settings = {}
    pattern = re.compile(r"^\s*(?:override\s+)?(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*?)\s*$")
    with open(path) as stream:
        for line in stream:
            match = pattern.match(line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def area(block, box):
    return microns(block, box.xMax() - box.xMin()) * microns(block, box.yMax() - box.yMin())


def overlaps(first, second):
    return (first.xMin() < second.xMax() and second.xMin() < first.xMax()
            and first.yMin() < second.yMax() and second.yMin() < first.yMax())


def side_of(block, bterm):
    die = block.getDieArea()
    box = bterm.getBBox()
    gaps = {
        "west": box.xMin() - die.xMin(),
        "east": die.xMax() - box.xMax(),
        "south": box.yMin() - die.yMin(),
        "north": die.yMax() - box.yMax(),
    }
    return min(gaps, key=gaps.get)


def real_name(name):
    return name.replace("\\", "")


# SCAN TRACING
# Repair may rebuffer a QN net with buffers or pairs of inverters, which keep
# the value that each load sees, so the trace passes through both.
def is_buffer(inst):
    return inst.getMaster().getName().startswith(("BUF", "INV"))


def scan_successors(net):
    found = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current.getName() in seen:
            continue
        seen.add(current.getName())
        for bterm in current.getBTerms():
            if real_name(bterm.getName()).startswith("scan_out["):
                found.append(("port", real_name(bterm.getName())))
        for iterm in current.getITerms():
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            if pin == "SI":
                found.append(("flop", inst))
            elif is_buffer(inst) and iterm.isInputSignal():
                output = inst.findITerm("Y").getNet()
                if output is not None:
                    pending.append(output)
    return found


def clock_root(iterm):
    net = iterm.getNet()
    while net is not None:
        bterms = list(net.getBTerms())
        if bterms:
            return real_name(bterms[0].getName())
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if not drivers:
            return None
        inst = drivers[0].getInst()
        source = inst.findITerm("CLK") or inst.findITerm("A")
        if source is None:
            return None
        net = source.getNet()
    return None


def check_chains(block, report, target, sync_pattern):
    flops = {inst.getName(): inst for inst in block.getInsts()
             if inst.getMaster().getName().startswith("SDFH")}
    covered = set()
    for index, clock in target["chains"].items():
        scan_in = block.findBTerm(f"scan_in[{index}]")
        if not report.check(scan_in is not None and scan_in.getNet() is not None,
                            f"scan_in[{index}] exists and is connected"):
            continue
        chain = []
        end = None
        step = scan_successors(scan_in.getNet())
        while True:
            if len(step) != 1:
                end = f"{len(step)} successors after {len(chain)} flops"
                break
            kind, item = step[0]
            if kind == "port":
                end = item
                break
            if item.getName() in covered or len(chain) > len(flops):
                end = f"a loop at {real_name(item.getName())}"
                break
            chain.append(item)
            covered.add(item.getName())
            step = scan_successors(item.findITerm("QN").getNet())
        report.check(end == f"scan_out[{index}]",
                     f"chain {index} runs from scan_in[{index}] to scan_out[{index}] "
                     f"({len(chain)} flops, ends at {end})")
        roots = {clock_root(flop.findITerm("CLK")) for flop in chain}
        report.check(roots == {clock}, f"chain {index} is clocked by {clock} alone ({sorted(map(str, roots))})")
        if chain:
            last = real_name(chain[-1].getName())
            report.check(not fnmatch.fnmatchcase(last, sync_pattern),
                         f"chain {index} ends on {last}, no synchronizer flop")
    report.check(len(covered) == len(flops),
                 f"every scan flop is on a chain ({len(covered)} of {len(flops)})")


# FLOORPLAN OF EACH LEVEL
def check_lane_banks(block, report, settings):
    core = block.getCoreArea()
    banks = [inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram_256x64"]
    report.check(len(banks) == 8, f"the lane holds 8 banks ({len(banks)})")
    if not banks:
        return
    report.check(all(bank.getOrient() == "R0" for bank in banks), "every bank is in R0, pins west")
    report.check(all(microns(block, core.yMax() - bank.getBBox().yMax()) < 0.048 for bank in banks),
                 "every bank touches the north core edge")
    report.check(len({bank.getBBox().yMin() for bank in banks}) == 1, "the banks stand in one row")
    channel = float(settings.get("BANK_CHANNEL", "5"))
    row = sorted(banks, key=lambda bank: bank.getBBox().xMin())
    edge = core.xMin()
    narrow = []
    for bank in row:
        gap = microns(block, bank.getBBox().xMin() - edge)
        if gap < channel - 0.05:
            narrow.append(f"{real_name(bank.getName())} ({gap:.2f} um)")
        edge = bank.getBBox().xMax()
    report.check(not narrow, f"each bank has a pin channel of {channel} um or more to its west {narrow}")
    names = [real_name(bank.getName()) for bank in row]
    near = [i for i, name in enumerate(names) if fnmatch.fnmatchcase(name, settings["BANK_NEAR_PATTERN"])]
    far = [i for i, name in enumerate(names) if fnmatch.fnmatchcase(name, settings["BANK_FAR_PATTERN"])]
    report.check(len(near) == 4 and len(far) == 4 and max(near) < min(far),
                 "the near group lies west of the far group")
    band_bottom = min(bank.getBBox().yMin() for bank in banks)
    intruders = [inst for inst in block.getInsts()
                 if not inst.getMaster().isBlock() and inst.getBBox().yMax() > band_bottom]
    report.check(not intruders, f"no cell stands in the bank row or its channels ({len(intruders)})")


def check_top_lanes(block, report):
    lanes = {real_name(inst.getName()): inst for inst in block.getInsts()
             if inst.getMaster().getName() == "c2c_lane"}
    expected = [f"u_lane{index}" for index in range(4)]
    if not report.check(sorted(lanes) == expected, f"the top holds {expected}"):
        return
    order = sorted(expected, key=lambda name: -lanes[name].getBBox().yMin())
    report.check(order == expected, "lanes 0 to 3 stand from north to south")
    report.check(all(lanes[name].getOrient() == "R0" for name in expected[:2])
                 and all(lanes[name].getOrient() == "MX" for name in expected[2:]),
                 "lanes 0 and 1 are in R0, lanes 2 and 3 in MX")
    for upper, lower in (("u_lane0", "u_lane1"), ("u_lane2", "u_lane3")):
        gap_box = odb.Rect(lanes[lower].getBBox().xMin(), lanes[lower].getBBox().yMax(),
                          lanes[upper].getBBox().xMax(), lanes[upper].getBBox().yMin())
        width = microns(block, lanes[upper].getBBox().yMin() - lanes[lower].getBBox().yMax())
        report.check(0 <= width <= 12.0, f"the channel between {upper} and {lower} is {width:.2f} um")
        cells = [inst for inst in block.getInsts()
                 if not inst.getMaster().isBlock() and overlaps(inst.getBBox(), gap_box)]
        report.check(not cells, f"no cell stands in the channel between {upper} and {lower} ({len(cells)})")
    band_top = lanes["u_lane1"].getBBox().yMin()
    band_bottom = lanes["u_lane2"].getBBox().yMax()
    die = block.getDieArea()
    srams = [inst for inst in block.getInsts()
             if inst.getMaster().getName() in ("fakeram_256x64", "fakeram7_128x64")]
    report.check(len(srams) == 3, f"the band holds 3 SRAMs ({len(srams)})")
    for sram in srams:
        box = sram.getBBox()
        name = real_name(sram.getName())
        report.check(box.yMin() >= band_bottom and box.yMax() <= band_top, f"{name} lies in the band")
        centre = (box.xMin() + box.xMax()) / 2 - die.xMin()
        share = centre / (die.xMax() - die.xMin())
        if sram.getMaster().getName() == "fakeram7_128x64":
            report.check(1 / 3 <= share <= 2 / 3, f"{name} (coefficient table) is at the centre")
        else:
            report.check(share < 1 / 3, f"{name} is in the west of the band")


# SPARE CELLS
def is_register(inst):
    master = inst.getMaster()
    return (not master.isBlock() and master.findMTerm("CLK") is not None
            and master.findMTerm("GCLK") is None)


def is_spare(inst):
    return inst.getName().startswith("spare_")


# The port behind an input pin, through buffers, pairs of inverters and
# clock gates, and the gates passed on the way. Anything else on the path
# ends the trace, as does an odd number of inverters.
def trace_to_port(iterm):
    gates = []
    inverted = False
    net = iterm.getNet()
    seen = set()
    while net is not None and net.getId() not in seen:
        seen.add(net.getId())
        bterms = list(net.getBTerms())
        if bterms:
            port = real_name(bterms[0].getName())
            if inverted:
                return f"{port} inverted", gates, False
            return port, gates, True
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if len(drivers) != 1:
            return f"{len(drivers)} drivers on {real_name(net.getName())}", gates, False
        inst = drivers[0].getInst()
        if drivers[0].getMTerm().getName() == "GCLK":
            gates.append(inst)
            net = inst.findITerm("CLK").getNet()
        elif is_buffer(inst):
            inverted ^= inst.getMaster().getName().startswith("INV")
            net = inst.findITerm("A").getNet()
        else:
            return f"{real_name(inst.getName())} ({inst.getMaster().getName()})", gates, False
    return "a loop" if net is not None else "no net", gates, False


def register_sinks(net):
    count = 0
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        for iterm in current.getITerms():
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "CLK" and is_register(inst) and not is_spare(inst):
                count += 1
            elif is_buffer(inst) and iterm.isInputSignal():
                pending.append(inst.findITerm("Y").getNet())
    return count


# The clock gate fed straight from a port whose output reaches the most
# registers. In the lane this is the datapath gate.
def busiest_gate(block, port):
    best = None
    most = 0
    for inst in block.getInsts():
        output = inst.findITerm("GCLK")
        if output is None or output.getNet() is None:
            continue
        source, gates, found = trace_to_port(inst.findITerm("CLK"))
        if not found or source != port or gates:
            continue
        sinks = register_sinks(output.getNet())
        if sinks > most:
            best = inst
            most = sinks
    return best


def clock_path(source, gates):
    if not gates:
        return source
    return f"{source} through {', '.join(real_name(gate.getName()) for gate in gates)}"


def setting_number(report, settings, name):
    value = settings.get(name)
    try:
        return float(value)
    except (TypeError, ValueError):
        report.check(False, f"spare setting {name} is a number in the flow settings ({value})")
        return None


def check_spares(block, report, target, settings, used=None):
    spares = [inst for inst in block.getInsts() if is_spare(inst)]
    groups = {}
    misnamed = []
    for inst in spares:
        match = SPARE_NAME.match(inst.getName())
        if match and match.group(2) in SPARE_MEMBERS:
            groups.setdefault(match.group(1), {})[match.group(2)] = inst
        else:
            misnamed.append(inst.getName())

    # GROUPS AND MEMBERS
    expected = target["spare_groups"]
    report.check(len(groups) == expected, f"spare group count {len(groups)} is the expected {expected}")
    if not groups:
        report.check(False, "spare checks find no group to check")
        return
    report.check(not misnamed, f"spare cells are named spare_<group>_<kind>_<n> with a planned kind {misnamed[:5]}")
    wrong = []
    for group, members in sorted(groups.items()):
        wrong += [f"{group} lacks {name}" for name in SPARE_MEMBERS if name not in members]
        wrong += [f"{group} {name} is {inst.getMaster().getName()}" for name, inst in sorted(members.items())
                  if inst.getMaster().getName() != f"{SPARE_MEMBERS[name]}_ASAP7_75t_R"]
    report.check(not wrong, f"spare groups hold their {len(SPARE_MEMBERS)} cells with the planned RVT masters {wrong[:5]}")
    split = []
    for group, members in sorted(groups.items()):
        floors = sorted({inst.getBBox().yMin() for inst in members.values()})
        height = max(inst.getMaster().getHeight() for inst in members.values())
        if len(floors) != 2 or floors[1] - floors[0] != height:
            split.append(group)
    report.check(not split, f"spare groups stand on two adjacent rows each {split[:5]}")
    # The DEF reader gives a FIXED component the status FIRM.
    loose = [inst.getName() for inst in spares if inst.getPlacementStatus() not in ("FIXED", "FIRM", "LOCKED")]
    report.check(not loose, f"spare cells are all FIXED ({len(loose)} are not) {loose[:5]}")

    # FLOP CLOCKS AND SCAN ENABLE
    flops = [(group, name, inst) for group, members in sorted(groups.items())
             for name, inst in sorted(members.items()) if name.startswith("sdfh_")]
    for group_pattern, flop_pattern, port, gated in target["spare_clocks"]:
        rule = [(group, name, inst) for group, name, inst in flops
                if fnmatch.fnmatchcase(group, group_pattern) and fnmatch.fnmatchcase(name, flop_pattern)]
        flops = [flop for flop in flops if flop not in rule]
        gates = []
        if gated:
            gate = busiest_gate(block, port)
            if gate is None:
                report.check(False, f"spare flops {flop_pattern} find a clock gate on {port}")
                continue
            gates = [gate]
        way = clock_path(port, gates)
        offenders = []
        for group, name, inst in rule:
            source, passed, found = trace_to_port(inst.findITerm("CLK"))
            if not found or source != port or [gate.getId() for gate in passed] != [gate.getId() for gate in gates]:
                offenders.append(f"{inst.getName()} on {clock_path(source, passed)}")
        report.check(rule and not offenders,
                     f"spare flops {flop_pattern} of groups {group_pattern} take {way} ({len(rule)} flops) {offenders[:5]}")
    enables = []
    for group, members in sorted(groups.items()):
        for name, inst in sorted(members.items()):
            if name.startswith("sdfh_"):
                source, passed, found = trace_to_port(inst.findITerm("SE"))
                if not found or source != "scan_en" or passed:
                    enables.append(f"{inst.getName()} on {clock_path(source, passed)}")
    report.check(not enables, f"spare flops take scan_en on SE {enables[:5]}")

    # TIE NETS AND OPEN OUTPUTS
    # Spares that an ECO has used are left out, and the ECO checks judge them.
    used = used or {}
    kind = "unused spare" if used else "spare"
    untied = []
    driven = []
    for group, members in sorted(groups.items()):
        tie = members.get("tielo_0")
        net = tie.findITerm("L").getNet() if tie else None
        if net is None:
            untied.append(f"{group} has no tie net")
            continue
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1 or list(net.getBTerms()):
            untied.append(f"{real_name(net.getName())} has drivers besides {tie.getName()}")
        inputs = []
        for name, inst in sorted(members.items()):
            if inst.getName() in used:
                continue
            for iterm in inst.getITerms():
                pin = iterm.getMTerm().getName()
                if name.startswith("sdfh_"):
                    if pin == "D":
                        inputs.append(iterm)
                elif iterm.isInputSignal():
                    inputs.append(iterm)
                elif iterm.isOutputSignal() and not name.startswith("tielo_") and iterm.getNet() is not None:
                    other = [term for term in iterm.getNet().getITerms() if term.getId() != iterm.getId()]
                    if other or list(iterm.getNet().getBTerms()):
                        driven.append(f"{inst.getName()}/{pin}")
        off = [f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in inputs
               if iterm.getNet() is None or iterm.getNet().getId() != net.getId()]
        untied += off
        loads = len([iterm for iterm in net.getITerms() if iterm.isInputSignal()])
        if loads != len(inputs) - len(off):
            untied.append(f"{real_name(net.getName())} has {loads - len(inputs) + len(off)} loads outside {group}")
    report.check(not untied, f"{kind} inputs are on their group's tie net, driven by its tielo alone {untied[:5]}")
    report.check(not driven, f"{kind} combinational outputs float {driven[:5]}")

    # DISTANCE TO REGISTERS
    limit = setting_number(report, settings, "SPARE_DISTANCE")
    if limit is None:
        return
    centres = {}
    for group, members in groups.items():
        boxes = [inst.getBBox() for inst in members.values()]
        centres[group] = (microns(block, min(box.xMin() for box in boxes) + max(box.xMax() for box in boxes)) / 2,
                          microns(block, min(box.yMin() for box in boxes) + max(box.yMax() for box in boxes)) / 2)
    registers = [inst for inst in block.getInsts() if is_register(inst) and not is_spare(inst)]
    if not registers:
        report.check(False, "spare distance finds registers to measure")
        return
    worst = (-1.0, None, None)
    for inst in registers:
        box = inst.getBBox()
        x = microns(block, box.xMin() + box.xMax()) / 2
        y = microns(block, box.yMin() + box.yMax()) / 2
        group = min(centres, key=lambda name: (centres[name][0] - x) ** 2 + (centres[name][1] - y) ** 2)
        distance = math.hypot(centres[group][0] - x, centres[group][1] - y)
        if distance > worst[0]:
            worst = (distance, real_name(inst.getName()), group)
    distance, name, group = worst
    report.check(distance <= limit,
                 f"spare groups lie within {limit:g} um of all {len(registers)} registers "
                 f"(worst {name} at {distance:.2f} um from {group})")


# ECO INPUTS
# Each reader raises ValueError on a line that it cannot place, so that a
# damaged input fails the check.
ECO_REPORT_KEYS = {"net": 2, "rerouted": 2, "dump_pin": 2, "nets_touched": 2, "spares_used": 2,
                   "nets_rerouted": 2, "wire_rerouted_um": 2, "spare": 7}


def read_eco_report(path):
    used = {}
    nets = set()
    counts = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if ECO_REPORT_KEYS.get(words[0]) != len(words):
                raise ValueError(f"{path} line {number} is not understood: {line.strip()}")
            if words[0] == "spare":
                group, cell, role = words[1:4]
                used[cell] = (group, role)
            elif words[0] == "net":
                nets.add(words[1])
            elif words[0] in ("nets_touched", "spares_used", "nets_rerouted"):
                counts[words[0]] = int(words[1])
    return used, nets, counts


def read_spare_list(path):
    masters = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words or words[0] == "grid":
                continue
            if line.startswith(" ") and len(words) == 2 and words[0].startswith("spare_"):
                masters[words[0]] = words[1]
            elif line.startswith(" ") and len(words) == 4 and words[1:3] == ["ahead", "of"]:
                continue
            elif not line.startswith(" ") and len(words) >= 3:
                float(words[1])
                float(words[2])
            else:
                raise ValueError(f"{path} line {number} is not understood: {line.strip()}")
    return masters


def read_dont_touch(path):
    found = {"inst": set(), "net": set()}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if len(words) != 2 or words[0] not in found:
                raise ValueError(f"{path} line {number} is not understood: {line.strip()}")
            found[words[0]].add(real_name(words[1]))
    return found["inst"], found["net"]


DEF_COMPONENT = re.compile(r"^\s*-\s+(spare_\S+)\s+(\S+)\s+\+\s+(PLACED|FIXED|COVER|UNPLACED)\s*"
                           r"(?:\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+))?")


def read_def_spares(path):
    places = {}
    with open(path) as stream:
        for line in stream:
            match = DEF_COMPONENT.match(line)
            if match:
                places[match.group(1)] = match.groups()[1:]
    return places


# ECO SPARES
def check_used_spare(block, report, cell, group, role, report_nets):
    inst = block.findInst(cell)
    if inst is None or not cell.startswith(f"spare_{group}_"):
        report.check(False, f"used spare {group} {cell} ({role}) is a cell of group {group}")
        return
    tie = f"spare_{group}_tie"
    flop = inst.getMaster().findMTerm("CLK") is not None
    faults = []
    outputs = []
    for iterm in inst.getITerms():
        if not (iterm.isInputSignal() or iterm.isOutputSignal()):
            continue
        pin = iterm.getMTerm().getName()
        net = iterm.getNet()
        name = real_name(net.getName()) if net else None
        if net is None:
            faults.append(f"{pin} is open")
        elif name == tie:
            faults.append(f"{pin} is on {tie}")
        elif iterm.isOutputSignal():
            loads = [term for term in net.getITerms() if term.isInputSignal()] + list(net.getBTerms())
            outputs.append(f"{name} ({len(loads)} {'load' if len(loads) == 1 else 'loads'})")
            if not loads:
                faults.append(f"{pin} drives nothing")
        if net is not None and (pin == "D" or not flop) and name not in report_nets:
            faults.append(f"{pin} is on {name}, which the report does not name")
    report.check(not faults, f"used spare {group} {cell} ({role}) has its inputs off {tie} "
                             f"and drives {', '.join(outputs)} {faults[:5]}")


def check_eco(block, report, def_file, eco, dont_touch, masters, base_places):
    used, report_nets, counts = eco
    listed = counts.get("spares_used")
    report.check(listed == len(used) and used,
                 f"the ECO report lists {len(used)} used spares, as its spares_used line says ({listed})")
    for cell, (group, role) in sorted(used.items()):
        check_used_spare(block, report, cell, group, role, report_nets)

    # PROTECTION
    touch_cells, touch_nets = dont_touch
    spares = sorted(inst.getName() for inst in block.getInsts() if is_spare(inst))
    loose = [name for name in spares if name not in touch_cells]
    report.check(spares and not loose, f"spare cells are dont-touch in the database "
                                       f"({len(spares) - len(loose)} of {len(spares)}) {loose[:5]}")
    groups = sorted({match.group(1) for match in map(SPARE_NAME.match, spares) if match})
    ties = [f"spare_{group}_tie" for group in groups]
    loose = [name for name in ties if block.findNet(name) is None or name not in touch_nets]
    report.check(ties and not loose,
                 f"spare tie nets exist and are dont-touch in the database "
                 f"({len(ties) - len(loose)} of {len(ties)}) {loose[:5]}")

    # PLACES AGAINST THE START LAYOUT
    eco_places = read_def_spares(def_file)
    moved = []
    for name, master in sorted(masters.items()):
        before = base_places.get(name)
        after = eco_places.get(name)
        if after is None:
            moved.append(f"{name} is gone")
        elif before is None:
            moved.append(f"{name} is not in the start layout")
        elif after[0] != master or before[0] != master:
            moved.append(f"{name} is {after[0]}, listed {master}")
        elif after != before:
            moved.append(f"{name} stands at {' '.join(map(str, after[1:]))}, was {' '.join(map(str, before[1:]))}")
    moved += [f"{name} is not listed" for name in sorted(set(eco_places) - set(masters))]
    report.check(masters and not moved,
                 f"listed spares keep their master and place from the start layout "
                 f"({len(masters) - len(moved)} of {len(masters)}) {moved[:5]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--eco-report", help="the ECO's report of used spares and touched nets")
    parser.add_argument("--spares", help="the insertion list of the start layout")
    parser.add_argument("--dont-touch", help="dont-touch instances and nets, as written from the database")
    parser.add_argument("--base-def", help="the start layout of the ECO")
    arguments = parser.parse_args(sys.argv[1:])
    eco_files = (arguments.eco_report, arguments.spares, arguments.dont_touch, arguments.base_def)
    if any(eco_files) and not all(eco_files):
        parser.error("an ECO check needs --eco-report, --spares, --dont-touch and --base-def")

    target = TARGETS[arguments.level]
    settings = read_config(arguments.config)
    with open(arguments.limits, "rb") as stream:
        limits = tomllib.load(stream)

    tech = openroad.Tech()
    for lef in arguments.lef:
        tech.readLef(lef)
    design = openroad.Design(tech)
    design.readDef(arguments.def_file)
    block = design.getBlock()
    if block is None or not list(block.getInsts()):
        print(f"FAIL: {arguments.def_file} holds no placed design")
        print("0 passed, 1 failed")
        return 1
    report = Report()

    # ECO INPUTS
    eco = None
    if arguments.eco_report:
        try:
            eco = read_eco_report(arguments.eco_report)
            masters = read_spare_list(arguments.spares)
            dont_touch = read_dont_touch(arguments.dont_touch)
            base_places = read_def_spares(arguments.base_def)
        except (OSError, ValueError) as error:
            print(f"FAIL: the ECO inputs can be read ({error})")
            print("0 passed, 1 failed")
            return 1

    # OUTLINE AND UTILIZATION
    # Rows under macros are cut, so the core is the union of rows and macros.
    boxes = [row.getBBox() for row in block.getRows()]
    boxes += [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
    core = odb.Rect(min(box.xMin() for box in boxes), min(box.yMin() for box in boxes),
                    max(box.xMax() for box in boxes), max(box.yMax() for box in boxes))
    used = sum(area(block, inst.getBBox()) for inst in block.getInsts())
    utilization = 100.0 * used / area(block, core)
    low, high = target["utilization"]
    report.check(low <= utilization <= high, f"utilization {utilization:.1f} % lies in {low} to {high} %")
    aspect = (core.xMax() - core.xMin()) / (core.yMax() - core.yMin())
    low, high = target["aspect"]
    report.check(low <= aspect <= high, f"core aspect (width over height) {aspect:.2f} lies in {low} to {high}")
    unplaced = [inst for inst in block.getInsts() if not inst.isPlaced()]
    report.check(not unplaced, f"every instance is placed ({len(unplaced)} are not)")

    # MACROS AND KEEP-OUTS
    if arguments.level == "c2c_lane":
        check_lane_banks(block, report, settings)
    else:
        check_top_lanes(block, report)

    # PIN SIDES
    die = block.getDieArea()
    groups = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = real_name(bterm.getName())
        pattern = next((pattern for pattern, side in target["sides"] if fnmatch.fnmatchcase(name, pattern)), None)
        groups.setdefault(pattern, []).append((name, bterm))
    report.check(None not in groups, f"every port has a side in the port list {sorted(n for n, _ in groups.get(None, []))[:5]}")
    width = die.xMax() - die.xMin()
    for pattern, side in target["sides"]:
        members = groups.get(pattern, [])
        if not report.check(members, f"ports {pattern} exist"):
            continue
        unplaced = [name for name, bterm in members if not bterm.getBPins()]
        wrong = [name for name, bterm in members if bterm.getBPins() and side_of(block, bterm) != side]
        report.check(not unplaced and not wrong,
                     f"{len(members)} ports {pattern} are on the {side} edge {(unplaced + wrong)[:5]}")
        positions = {name: ((bterm.getBBox().xMin() + bterm.getBBox().xMax()) / 2 - die.xMin()) / width
                     for name, bterm in members if bterm.getBPins()}
        if pattern in target["middle_third"]:
            outside = [name for name, position in positions.items() if not 1 / 3 <= position <= 2 / 3]
            report.check(not outside, f"ports {pattern} use the middle third of their edge {outside[:5]}")
        if pattern in target["centre"]:
            outside = [name for name, position in positions.items() if abs(position - 0.5) > 0.02]
            report.check(not outside, f"port {pattern} is at the middle of its edge {outside}")

    # ROUTING LAYERS
    top_layer = limits["routing"]["top_layer"]
    report.check(settings.get("MAX_ROUTING_LAYER") == top_layer,
                 f"MAX_ROUTING_LAYER {settings.get('MAX_ROUTING_LAYER')} is the specification's {top_layer}")
    report.check(settings.get("MIN_ROUTING_LAYER", "M2") == "M2", "signals start on M2")
    high_pins = [real_name(bterm.getName()) for bterm in block.getBTerms()
                 if bterm.getSigType() not in ("POWER", "GROUND")
                 for pin in bterm.getBPins() for shape in pin.getBoxes()
                 if LAYER_LEVEL.get(shape.getTechLayer().getName(), 0) > LAYER_LEVEL[top_layer]]
    report.check(not high_pins, f"no signal pin lies above {top_layer} {high_pins[:5]}")
    supply_layers = {shape.getTechLayer().getName()
                     for bterm in block.getBTerms() if bterm.getSigType() in ("POWER", "GROUND")
                     for pin in bterm.getBPins() for shape in pin.getBoxes()}
    report.check(supply_layers == {target["supply_layer"]},
                 f"supply pins lie on {target['supply_layer']} ({sorted(supply_layers)})")
    # A mirrored lane's supply pins must lie on the same straps of the top's
    # M8 grid as an unmirrored lane's, so their heights agree modulo the pitch.
    if arguments.level == "c2c_lane":
        height = die.yMax() - die.yMin()
        for net in ("VDD", "VSS"):
            bterm = block.findBTerm(net)
            centres = sorted((box.yMin() + box.yMax()) // 2 - die.yMin()
                             for pin in (bterm.getBPins() if bterm else [])
                             for box in pin.getBoxes())
            if not report.check(len(centres) > 1, f"{net} has several M6 pins ({len(centres)})"):
                continue
            pitch = min(b - a for a, b in zip(centres, centres[1:]))
            residues = {centre % pitch for centre in centres}
            mirrored = {(height - centre) % pitch for centre in centres}
            report.check(residues == mirrored,
                         f"{net} pins fall on {net} straps when the lane is mirrored (MX)")

    # SCAN CHAINS
    check_chains(block, report, target, settings.get("SCAN_SYNC_PATTERN", "*sync_q*"))

    # SPARE CELLS
    check_spares(block, report, target, settings, eco[0] if eco else None)
    if eco:
        check_eco(block, report, arguments.def_file, eco, dont_touch, masters, base_places)

    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
