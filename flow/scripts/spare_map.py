import argparse
import re
import sys

import numpy as np

from congestion_map import write_png

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--distance", type=float, required=True)
    parser.add_argument("--scale", type=float, default=4.0)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    dbu = None
    die = None
    cells = []
    with open(args.def_file) as design:
        in_components = False
        for line in design:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (max(numbers[0::2]), max(numbers[1::2]))
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components:
                match = COMPONENT.match(line)
                if match:
                    name, master, _, x, y, orient = match.groups()
                    if master not in sizes:
                        sys.exit(f"spare map: no size for {master}")
                    width, height = sizes[master]
                    if orient in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    cells.append((name, master, int(x) / dbu, int(y) / dbu, width, height))
    if dbu is None or die is None or not cells:
        sys.exit(f"spare map: {args.def_file} has no units, die area or placed components")

    # CELLS
    scale = args.scale
    columns = int(die[0] / dbu * scale) + 1
    rows = int(die[1] / dbu * scale) + 1
    pixels = np.zeros((rows, columns, 3), dtype=np.uint8)
    groups = {}
    for name, master, x, y, width, height in cells:
        low_x, low_y = int(x * scale), int(y * scale)
        high_x, high_y = max(low_x + 1, int((x + width) * scale)), max(low_y + 1, int((y + height) * scale))
        if name.startswith("spare_"):
            group = name.split("_")[1]
            box = groups.setdefault(group, [x, y, x + width, y + height])
            groups[group] = [min(box[0], x), min(box[1], y), max(box[2], x + width), max(box[3], y + height)]
            continue
        if master.startswith(("TAPCELL", "FILLER", "DECAP")):
            shade = (40, 40, 40)
        elif width * height > 50:
            shade = (110, 110, 110)
        elif master.startswith(("SDFH", "DFF")):
            shade = (60, 120, 200)
        else:
            shade = (70, 70, 90)
        pixels[low_y:high_y, low_x:high_x] = shade

    # GROUPS AND THEIR REACH
    ys, xs = np.mgrid[0:rows, 0:columns]
    for low_x, low_y, high_x, high_y in groups.values():
        centre_x, centre_y = (low_x + high_x) / 2 * scale, (low_y + high_y) / 2 * scale
        radius = args.distance * scale
        ring = np.abs(np.hypot(xs - centre_x, ys - centre_y) - radius) < 0.8
        pixels[ring] = (200, 200, 60)
        margin = 1
        pixels[max(0, int(low_y * scale) - margin):int(high_y * scale) + margin + 1,
               max(0, int(low_x * scale) - margin):int(high_x * scale) + margin + 1] = (240, 40, 40)

    write_png(args.output, pixels[::-1].copy())
    print(f"{args.output}: {len(groups)} spare groups, reach {args.distance:g} um")


if __name__ == "__main__":
    main()
