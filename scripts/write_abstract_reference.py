import argparse
import hashlib
import json
import shlex
import sys

import openroad



def edge(box, width, height):
    if box.xMin() == 0:
        return "west"
    if box.xMax() == width:
        return "east"
    if box.yMin() == 0:
        return "south"
    if box.yMax() == height:
        return "north"
    return "inside"


def microns(box, dbu):
    return [round(value / dbu, 4) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--abstract", required=True)
    parser.add_argument("--source", required=True, help="build and commit that wrote the abstract")
    parser.add_argument("--output", required=True)
    parser.add_argument("--supply-layer", default="M9", help="layer of the supply pins that are compared")
    arguments = parser.parse_args(sys.argv[1:])

    tech = openroad.Tech()
    for lef in arguments.lef:
        tech.readLef(lef)
    tech.readLef(arguments.abstract)
    db = tech.getDB()
    master = db.findMaster(arguments.top)
    if master is None or not master.isBlock():
        print(f"error: {arguments.abstract} holds no block {arguments.top}")
        return 1
    dbu = db.getTech().getDbUnitsPerMicron()
    width = master.getWidth()
    height = master.getHeight()

    # PINS AND STRAPS
    pins = {}
    supplies = {}
    for mterm in master.getMTerms():
        name = mterm.getName().replace("\\", "")
        boxes = [box for mpin in mterm.getMPins() for box in mpin.getGeometry() if box.getTechLayer() is not None]
        if mterm.getSigType() in ("POWER", "GROUND"):
            straps = [microns(box, dbu) for box in boxes if box.getTechLayer().getName() == arguments.supply_layer]
            supplies[name] = sorted(straps)
            continue
        if not boxes:
            print(f"error: pin {name} has no shape")
            return 1
        shapes = sorted([box.getTechLayer().getName()] + microns(box, dbu) for box in boxes)
        pins[name] = {"edge": edge(boxes[0], width, height), "shapes": shapes}
    if not pins or sorted(supplies) != ["VDD", "VSS"] or not all(supplies.values()):
        print(f"error: {arguments.abstract} lacks signal pins or {arguments.supply_layer} straps of VDD and VSS")
        return 1

    # REFERENCE
    # One pin or strap a line, so that a change reads as a short diff.
    with open(arguments.abstract, "rb") as stream:
        digest = hashlib.sha256(stream.read()).hexdigest()
    header = {
        "generated": "by scripts/write_abstract_reference.py with the command below, not by hand",
        "command": shlex.join(["openroad", "-python", "-exit", "scripts/write_abstract_reference.py"] + sys.argv[1:]),
        "source": arguments.source,
        "abstract": arguments.abstract,
        "abstract_sha256": digest,
        "top": arguments.top,
        "units": "um",
        "die": [0.0, 0.0, round(width / dbu, 4), round(height / dbu, 4)],
        "supply_layer": arguments.supply_layer,
    }
    lines = ["{"]
    lines += [f"  {json.dumps(key)}: {json.dumps(value)}," for key, value in header.items()]
    lines.append('  "pins": {')
    lines.append(",\n".join(f"    {json.dumps(name)}: {json.dumps(pins[name])}" for name in sorted(pins)))
    lines.append("  },")
    lines.append('  "supplies": {')
    blocks = []
    for name in sorted(supplies):
        straps = ",\n".join(f"      {json.dumps(strap)}" for strap in supplies[name])
        blocks.append(f"    {json.dumps(name)}: [\n{straps}\n    ]")
    lines.append(",\n".join(blocks))
    lines.append("  }")
    lines.append("}")
    with open(arguments.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    with open(arguments.output) as stream:
        json.load(stream)
    print(f"wrote {arguments.output}: {len(pins)} signal pins, "
          + ", ".join(f"{len(supplies[name])} {name} straps" for name in sorted(supplies)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
