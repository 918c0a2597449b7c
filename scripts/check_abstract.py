import argparse
import fnmatch
import json
import re
import sys

import openroad

# PIN PLAN
# Edges and rows of the top's ports, first match wins. A lane row is the
# height of the lane whose number the port carries (any lane for the lanes'
# chains), and the band lies between lanes 1 and 2.
PLAN = [
    ("pix_rgn_*", "pix_rgn_*", "west", "band"),
    ("pix?_*", "pix0_* to pix3_*", "west", "lane"),
    ("res_trk_*", "res_trk_*", "east", "band"),
    ("res?_*", "res0_* to res3_*", "east", "lane"),
    ("clk", "clk", "west", "band"),
    ("rst_n", "rst_n", "west", "band"),
    ("ring_clk", "ring_clk", "west", "band"),
    ("ring_rst_n", "ring_rst_n", "west", "band"),
    ("ring_in_*", "ring_in_*", "west", "band"),
    ("scan_en", "scan_en", "west", "band"),
    ("ring_out_*", "ring_out_*", "east", "band"),
    ("scan_in[[]1[678][]]", "scan_in[16] to [18]", "west", "band"),
    ("scan_out[[]1[678][]]", "scan_out[16] to [18]", "east", "band"),
    ("scan_in[[]*", "scan_in[0] to [15]", "west", "lane"),
    ("scan_out[[]*", "scan_out[0] to [15]", "east", "lane"),
]

TOP_SIGNAL_LEVEL = 7
SUPPLY_LAYER = "M9"
BLOCKED_LAYERS = [f"M{level}" for level in range(1, 8)]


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


def netlist_ports(path, top):
    """Every bit of the module's inputs and outputs, by name."""
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);")
    ports = {}
    inside = False
    with open(path) as stream:
        for line in stream:
            if not inside:
                inside = re.match(rf"^\s*module\s+{re.escape(top)}\b", line) is not None
                continue
            if re.match(r"^\s*endmodule\b", line):
                break
            match = declaration.match(line)
            if not match:
                continue
            direction, high, low, names = match.groups()
            for name in (name.strip() for name in names.split(",")):
                if high is None:
                    ports[name] = direction
                    continue
                step = 1 if int(high) >= int(low) else -1
                for bit in range(int(low), int(high) + step, step):
                    ports[f"{name}[{bit}]"] = direction
    return ports


def read_def(path):
    """Die corners and lane origins in the DEF, in microns."""
    units = 1000.0
    die = None
    lanes = {}
    area = re.compile(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    placement = re.compile(r"^\s*-\s+(u_lane\d)\s+c2c_lane\s+.*\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as stream:
        for line in stream:
            match = re.match(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if match:
                units = float(match.group(1))
            match = area.match(line)
            if match:
                die = [int(value) / units for value in match.groups()]
            match = placement.match(line)
            if match:
                lanes[match.group(1)] = int(match.group(3)) / units
    return die, lanes


def shapes(mterm):
    return [box for mpin in mterm.getMPins() for box in mpin.getGeometry() if box.getTechLayer() is not None]


def edge(box, master):
    if box.xMin() == 0:
        return "west"
    if box.xMax() == master.getWidth():
        return "east"
    if box.yMin() == 0:
        return "south"
    if box.yMax() == master.getHeight():
        return "north"
    return "inside"


def rectangle(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def text(corners, dbu):
    return "(" + " ".join(f"{value / dbu:.3f}" for value in corners) + ")"


def compare_reference(path, master, mterms, dbu, report):
    """Outline, signal pins and supply straps against a released abstract."""
    with open(path) as stream:
        reference = json.load(stream)
    print(f"note: reference {path}: {reference['source']}")

    def scaled(values):
        return tuple(round(value * dbu) for value in values)

    die = scaled(reference["die"])
    outline = (0, 0, master.getWidth(), master.getHeight())
    report.check(die == outline, f"the outline {text(outline, dbu)} is the reference's {text(die, dbu)}")

    # SIGNAL PINS
    signal = {name: mterm for name, mterm in mterms.items() if mterm.getSigType() not in ("POWER", "GROUND")}
    pins = reference["pins"]
    differences = 0
    for name in sorted(set(pins) | set(signal)):
        if name not in signal:
            report.check(False, f"pin {name} of the reference is missing")
            differences += 1
            continue
        if name not in pins:
            report.check(False, f"pin {name} is not in the reference")
            differences += 1
            continue
        boxes = shapes(signal[name])
        expected = pins[name]
        found_edge = edge(boxes[0], master) if boxes else "none"
        if found_edge != expected["edge"]:
            report.check(False, f"pin {name} is on the {found_edge} edge, the reference's on the {expected['edge']}")
            differences += 1
        found = sorted((box.getTechLayer().getName(), rectangle(box)) for box in boxes)
        wanted = sorted((shape[0], scaled(shape[1:])) for shape in expected["shapes"])
        if found != wanted:
            shown = ", ".join(f"{layer} {text(box, dbu)}" for layer, box in found) or "no shape"
            kept = ", ".join(f"{layer} {text(box, dbu)}" for layer, box in wanted)
            report.check(False, f"pin {name} lies at {shown}, the reference's at {kept}")
            differences += 1
    if not differences:
        report.check(True, f"the {len(pins)} signal pins have the reference's names, edges, layers and shapes")

    # SUPPLY STRAPS
    layer = reference["supply_layer"]
    for net, straps in sorted(reference["supplies"].items()):
        mterm = mterms.get(net)
        boxes = shapes(mterm) if mterm is not None else []
        found = {rectangle(box) for box in boxes if box.getTechLayer().getName() == layer}
        wanted = {scaled(strap) for strap in straps}
        for box in sorted(wanted - found):
            report.check(False, f"{net} strap {text(box, dbu)} on {layer} of the reference is missing")
        for box in sorted(found - wanted):
            report.check(False, f"{net} strap {text(box, dbu)} on {layer} is not in the reference")
        if found == wanted:
            report.check(True, f"{net} has the reference's {len(wanted)} straps on {layer}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--abstract", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--reference", help="released abstract, as written by write_abstract_reference.py")
    arguments = parser.parse_args(sys.argv[1:])

    # EMPTY DATABASE WITH THE ABSTRACT
    tech = openroad.Tech()
    for lef in arguments.lef:
        tech.readLef(lef)
    tech.readLef(arguments.abstract)
    db = tech.getDB()
    report = Report()
    master = db.findMaster(arguments.top)
    lane = db.findMaster("c2c_lane")
    if not report.check(master is not None and master.isBlock(), f"{arguments.abstract} holds block {arguments.top}"):
        print(f"{report.passed} passed, {report.failed} failed")
        return 1
    dbu = db.getTech().getDbUnitsPerMicron()
    width = master.getWidth() / dbu
    height = master.getHeight() / dbu
    print(f"note: {arguments.top} is {width:.3f} x {height:.3f} um")

    # OUTLINE AND BAND
    die, lanes = read_def(arguments.def_file)
    report.check(die is not None and abs(die[2] - die[0] - width) < 0.001 and abs(die[3] - die[1] - height) < 0.001,
                 f"the abstract's size is the die in {arguments.def_file} ({die})")
    found = (lane is not None
             and report.check(sorted(lanes) == [f"u_lane{index}" for index in range(4)],
                              f"{arguments.def_file} places u_lane0 to u_lane3 ({sorted(lanes)})"))
    if not report.check(found, "the lane's abstract and placements give the band"):
        print(f"{report.passed} passed, {report.failed} failed")
        return 1
    rows = {name: (bottom, bottom + lane.getHeight() / dbu) for name, bottom in lanes.items()}
    band = (rows["u_lane2"][1], rows["u_lane1"][0])
    print(f"note: the band runs from y = {band[0]:.3f} to {band[1]:.3f} um")

    # SIGNAL PINS
    ports = netlist_ports(arguments.netlist, arguments.top)
    report.check(ports, f"{arguments.netlist} declares the ports of {arguments.top} ({len(ports)} bits)")
    mterms = {mterm.getName().replace("\\", ""): mterm for mterm in master.getMTerms()}
    signal_pins = {name for name, mterm in mterms.items() if mterm.getSigType() not in ("POWER", "GROUND")}
    missing = sorted(name for name in ports if name not in mterms or not shapes(mterms[name]))
    report.check(not missing, f"every signal port has a pin ({len(missing)} without: {missing[:5]})")
    extra = sorted(signal_pins - set(ports))
    report.check(not extra, f"every signal pin is a port of the netlist ({len(extra)} others: {extra[:5]})")

    groups = {}
    for name in sorted(ports):
        rule = next((rule for rule in PLAN if fnmatch.fnmatchcase(name, rule[0])), None)
        groups.setdefault(rule, []).append(name)
    unplanned = groups.pop(None, [])
    report.check(not unplanned, f"every port is in the pin plan ({unplanned[:5]})")
    for rule in PLAN:
        _, label, side, region = rule
        names = [name for name in groups.get(rule, []) if name not in missing]
        if not names:
            continue
        wrong_side, wrong_row, too_high = [], [], []
        for name in names:
            boxes = shapes(mterms[name])
            left = min(box.xMin() for box in boxes) / dbu
            right = max(box.xMax() for box in boxes) / dbu
            centre = (min(box.yMin() for box in boxes) + max(box.yMax() for box in boxes)) / 2 / dbu
            if (side == "west" and left > 0.001) or (side == "east" and right < width - 0.001):
                wrong_side.append(name)
            numbered = re.match(r"^(?:pix|res)(\d)_", name)
            if region == "band":
                rows_allowed = [band]
            elif numbered:
                rows_allowed = [rows[f"u_lane{numbered.group(1)}"]]
            else:
                rows_allowed = list(rows.values())
            if not any(low <= centre <= high for low, high in rows_allowed):
                wrong_row.append(name)
            if any(box.getTechLayer().getRoutingLevel() > TOP_SIGNAL_LEVEL for box in boxes):
                too_high.append(name)
        where = "the band" if region == "band" else "the row of their lane"
        report.check(not wrong_side, f"pins {label} ({len(names)}) touch the {side} edge {wrong_side[:5]}")
        report.check(not wrong_row, f"pins {label} ({len(names)}) lie in {where} {wrong_row[:5]}")
        report.check(not too_high, f"pins {label} ({len(names)}) lie on M{TOP_SIGNAL_LEVEL} or below {too_high[:5]}")
    layers = sorted({box.getTechLayer().getName() for name in signal_pins for box in shapes(mterms[name])})
    print(f"note: signal pins lie on {layers}")

    # SUPPLY PINS
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        mterm = mterms.get(net)
        boxes = shapes(mterm) if mterm is not None else []
        on_layer = [box for box in boxes if box.getTechLayer().getName() == SUPPLY_LAYER]
        others = sorted({box.getTechLayer().getName() for box in boxes} - {SUPPLY_LAYER})
        report.check(mterm is not None and mterm.getSigType() == use and on_layer and not others,
                     f"{net} is a {use.lower()} pin on {SUPPLY_LAYER} alone "
                     f"({len(on_layer)} shapes on {SUPPLY_LAYER}, others on {others})")

    # BLOCKAGES
    # The chip may route only where the abstract leaves a layer open, so
    # the share of the outline that each layer blocks is noted too.
    outline = width * height
    blocked = {}
    for box in master.getObstructions():
        layer = box.getTechLayer()
        if layer is None:
            continue
        area = (box.xMax() - box.xMin()) * (box.yMax() - box.yMin()) / dbu / dbu
        blocked[layer.getName()] = blocked.get(layer.getName(), 0.0) + area
    for layer in BLOCKED_LAYERS:
        report.check(layer in blocked, f"{layer} has a blockage")
    for layer in sorted(blocked, key=lambda name: (not name.startswith("M"), name)):
        if layer.startswith("M"):
            print(f"note: blockages on {layer} add up to {100.0 * blocked[layer] / outline:.0f}% of the outline")

    # RELEASED ABSTRACT
    # A drop-in grade keeps the outline, every pin and the supply straps of
    # the release, so any difference from its abstract fails.
    if arguments.reference:
        compare_reference(arguments.reference, master, mterms, dbu, report)

    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
