import argparse
import fnmatch
import sys

import odb
import openroad

# TARGETS
# Hold buffers are counted against the logic cell area, without taps, fill
# and decaps, so a full layout reads the same share as a placed one.
TARGETS = {
    "c2c_lane": {
        "hold_share_pct": 8.0,
        "slvt_share_pct": 35.0,
        "utilization_pct": 53.0,
        "aspect": (1.8, 2.2),
    },
    "susak_c2c": {
        "hold_share_pct": 10.0,
        "slvt_share_pct": 35.0,
        "utilization_pct": None,
        "aspect": None,
        "channels": [("u_lane0", "u_lane1"), ("u_lane2", "u_lane3")],
        "channel_um": 12.0,
    },
}

PHYSICAL = ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP_PRE", "ENDCAP_POST", "CORE_ANTENNACELL")


class Table:
    def __init__(self):
        self.rows = []
        self.misses = 0

    def add(self, figure, value, limit, verdict):
        if verdict == "miss":
            self.misses += 1
        self.rows.append((figure, value, limit, verdict))

    def judge(self, figure, value, limit, passed):
        self.add(figure, value, limit, "pass" if passed else "miss")

    def print(self):
        widths = [max(len(row[column]) for row in self.rows + [("figure", "value", "limit", "result")])
                  for column in range(4)]
        for row in [("figure", "value", "limit", "result")] + self.rows:
            print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_area(block, box):
    return microns(block, box.dx()) * microns(block, box.dy())


def master_area(block, master):
    return microns(block, master.getWidth()) * microns(block, master.getHeight())


def real_name(name):
    return name.replace("\\", "")


ECO_REPORT_KEYS = {"net": 2, "rerouted": 2, "dump_pin": 2, "nets_touched": 2, "spares_used": 2,
                   "nets_rerouted": 2, "wire_rerouted_um": 2, "spare": 7}


def read_used_spares(path):
    used = set()
    with open(path) as report:
        for number, line in enumerate(report, 1):
            words = line.split()
            if words and ECO_REPORT_KEYS.get(words[0]) != len(words):
                raise ValueError(f"{path} line {number} is not understood: {line.strip()}")
            if words and words[0] == "spare":
                used.add(words[2])
    if not used:
        raise ValueError(f"{path} names no used spare")
    return used


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--hold-pattern", default="hold[0-9]*",
                        help="instance names that hold repair gives its buffers")
    parser.add_argument("--tree-pattern", default="clkbuf*",
                        help="instance names that the clock tree builder gives its buffers")
    parser.add_argument("--spares", help="the spare cells and masters listed at insertion")
    parser.add_argument("--eco-report", help="the ECO's report, whose spare lines name the used spares")
    arguments = parser.parse_args(sys.argv[1:])
    target = TARGETS[arguments.level]

    used = set()
    if arguments.eco_report:
        try:
            used = read_used_spares(arguments.eco_report)
        except (OSError, ValueError) as error:
            print(f"cell report: {error}")
            return 1

    tech = openroad.Tech()
    for lef in arguments.lef:
        tech.readLef(lef)
    design = openroad.Design(tech)
    design.readDef(arguments.def_file)
    block = design.getBlock()
    if block is None or not list(block.getInsts()):
        print(f"cell report: {arguments.def_file} holds no design")
        return 1
    unplaced = [inst for inst in block.getInsts() if not inst.isPlaced()]
    if unplaced:
        print(f"cell report: {len(unplaced)} instances are not placed, such as {real_name(unplaced[0].getName())}")
        return 1

    # CELLS BY KIND
    # Spare cells are counted apart, so that the shares stay comparable with
    # a layout that has none.
    spares = {}
    spare_area = 0.0
    logic_area = 0.0
    placed_area = 0.0
    hold_area = 0.0
    hold_count = 0
    tree_count = 0
    logic_count = 0
    slvt_count = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master_area(block, master)
        if master.isBlock():
            placed_area += area
            continue
        if master.getType() == "CORE_SPACER":
            continue
        placed_area += area
        if master.getType() in PHYSICAL:
            continue
        if real_name(inst.getName()).startswith("spare_"):
            spares[real_name(inst.getName())] = master.getName()
            spare_area += area
            continue
        logic_area += area
        logic_count += 1
        if master.getName().endswith("_SL"):
            slvt_count += 1
        # Buffers that repair puts inside a module carry its path in front.
        leaf_name = real_name(inst.getName()).rsplit("/", 1)[-1]
        if fnmatch.fnmatchcase(leaf_name, arguments.hold_pattern):
            hold_area += area
            hold_count += 1
        if fnmatch.fnmatchcase(real_name(inst.getName()), arguments.tree_pattern):
            tree_count += 1
    if logic_count == 0:
        print("cell report: no logic cells")
        return 1

    table = Table()

    # A layout with a clock tree and no hold buffer at all more likely means
    # that repair names its buffers otherwise, so the count cannot be trusted.
    if tree_count and not hold_count:
        table.judge("hold buffers named " + arguments.hold_pattern, "none", "some after the tree", False)
    hold_share = 100.0 * hold_area / logic_area
    table.judge("hold buffer area", f"{hold_share:.2f} % ({hold_count} cells, {hold_area:.2f} of {logic_area:.2f} um2)",
                f"< {target['hold_share_pct']:g} %",
                hold_share < target["hold_share_pct"])
    slvt_share = 100.0 * slvt_count / logic_count
    table.judge("SLVT cells", f"{slvt_share:.2f} % ({slvt_count} of {logic_count})",
                f"<= {target['slvt_share_pct']:g} %", slvt_share <= target["slvt_share_pct"])

    # SPARE CELLS
    groups = {name.split("_")[1] for name in spares}
    table.add("function cells", f"{logic_count}, {logic_area:.2f} um2", "-", "report")
    table.add("spare cells", f"{len(spares)} in {len(groups)} groups, {spare_area:.2f} um2, "
              f"{100.0 * spare_area / logic_area:.2f} % of the logic area", "-", "report")
    if arguments.eco_report:
        found = sorted(used & set(spares))
        missing = sorted(used - set(spares))
        table.add("used spare cells", f"{len(found)}, {len(spares) - len(found)} unused", "-", "report")
        table.judge("used spares in the layout", f"{len(found)} of {len(used)}"
                    + (f", {missing[0]} is gone" if missing else ""), "all", not missing)
    if arguments.spares:
        inserted = {}
        try:
            with open(arguments.spares) as listing:
                for line in listing:
                    words = line.split()
                    if len(words) == 2 and words[0].startswith("spare_"):
                        inserted[words[0]] = words[1]
        except OSError as error:
            print(f"cell report: {error}")
            return 1
        changed = sorted(name for name in inserted if spares.get(name) != inserted[name])
        extra = sorted(set(spares) - set(inserted))
        table.judge("spare cells with their inserted master",
                    f"{len(inserted) - len(changed)} of {len(inserted)}"
                    + (f", {changed[0]} is {spares.get(changed[0], 'gone')}" if changed else "")
                    + (f", {extra[0]} not inserted" if extra else ""),
                    "all", bool(inserted) and not changed and not extra)
    elif spares:
        table.judge("spare cells with their inserted master", "no insertion list", "all", False)

    # OUTLINE
    # Rows under macros are cut, so the core is the union of rows and macros.
    boxes = [row.getBBox() for row in block.getRows()]
    boxes += [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
    core = odb.Rect(min(box.xMin() for box in boxes), min(box.yMin() for box in boxes),
                    max(box.xMax() for box in boxes), max(box.yMax() for box in boxes))
    utilization = 100.0 * placed_area / box_area(block, core)
    if target["utilization_pct"] is None:
        table.add("utilization", f"{utilization:.1f} %", "-", "report")
    else:
        table.add("utilization", f"{utilization:.1f} %",
                  f"{target['utilization_pct']:g} % planned", "report")
    die = block.getDieArea()
    aspect = die.dx() / die.dy()
    outline = f"{aspect:.2f} ({microns(block, die.dx()):.3f} x {microns(block, die.dy()):.3f} um)"
    if target["aspect"] is None:
        table.add("outline width over height", outline, "-", "report")
    else:
        low, high = target["aspect"]
        table.judge("outline width over height", outline, f"{low:g} to {high:g}",
                    low <= aspect <= high)

    # CHANNELS BETWEEN PARTITIONS
    lanes = {real_name(inst.getName()): inst for inst in block.getInsts()
             if inst.getMaster().getName() == "c2c_lane"}
    for upper, lower in target.get("channels", []):
        if upper not in lanes or lower not in lanes:
            table.judge(f"channel {upper} to {lower}", "no lane", "-", False)
            continue
        top_box = lanes[upper].getBBox()
        bottom_box = lanes[lower].getBBox()
        if top_box.yMin() < bottom_box.yMin():
            top_box, bottom_box = bottom_box, top_box
        width = microns(block, top_box.yMin() - bottom_box.yMax())
        table.judge(f"channel {upper} to {lower}", f"{width:.2f} um", f"0 to {target['channel_um']:g} um",
                    0.0 <= width <= target["channel_um"])
        channel = odb.Rect(max(top_box.xMin(), bottom_box.xMin()), bottom_box.yMax(),
                           min(top_box.xMax(), bottom_box.xMax()), top_box.yMin())
        inside = [inst for inst in block.getInsts()
                  if not inst.getMaster().isBlock() and inst.getMaster().getType() != "CORE_SPACER"
                  and inst.getBBox().xMin() < channel.xMax() and channel.xMin() < inst.getBBox().xMax()
                  and inst.getBBox().yMin() < channel.yMax() and channel.yMin() < inst.getBBox().yMax()]
        table.judge(f"cells in channel {upper} to {lower}", str(len(inside)), "0", not inside)

    table.print()
    for figure, _, _, verdict in table.rows:
        if verdict == "miss":
            print(f"miss: {figure}")
    verdict = "PASS" if table.misses == 0 else f"FAIL, {table.misses} missed"
    print(f"cell report {arguments.level}: {verdict}")
    return 1 if table.misses else 0


if __name__ == "__main__":
    sys.exit(main())
