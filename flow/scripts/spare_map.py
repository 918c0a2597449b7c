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


# LEGEND FONT
# Glyphs of three by five pixels, top row first, for the few characters that
# the legend needs. Text is drawn in capitals.
GLYPHS = {
    "A": "010101111101101", "B": "110101110101110", "C": "011100100100011", "D": "110101101101110",
    "E": "111100110100111", "F": "111100110100100", "G": "011100101101011", "H": "101101111101101",
    "I": "111010010010111", "J": "001001001101010", "K": "101101110101101", "L": "100100100100111",
    "M": "101111111101101", "N": "110101101101101", "O": "010101101101010", "P": "110101110100100",
    "Q": "010101101110011", "R": "110101110101101", "S": "011100010001110", "T": "111010010010010",
    "U": "101101101101111", "V": "101101101101010", "W": "101101111111101", "X": "101101010101101",
    "Y": "101101010010010", "Z": "111001010100111", "0": "111101101101111", "1": "010110010010111",
    "2": "110001010100111", "3": "110001010001110", "4": "101101111001001", "5": "111100110001110",
    "6": "011100111101111", "7": "111001010010010", "8": "111101111101111", "9": "111101111001110",
    " ": "000000000000000", "_": "000000000000111", ".": "000000000000010", "-": "000000111000000",
    ",": "000000000010100", "(": "001010010010001", ")": "100010010010100", "/": "001001010100100",
    ":": "000010000010000",
}


def draw_text(pixels, x, y, words, size, shade):
    for character in words.upper():
        glyph = GLYPHS.get(character, GLYPHS["-"])
        for index, bit in enumerate(glyph):
            if bit == "1":
                row, column = divmod(index, 3)
                top, left = y + row * size, x + column * size
                pixels[top:top + size, left:left + size] = shade
        x += 4 * size


def read_used_spares(path):
    used = set()
    with open(path) as report:
        for line in report:
            words = line.split()
            if words and words[0] == "spare":
                if len(words) != 7:
                    sys.exit(f"spare map: {path} has a spare line that is not understood: {line.strip()}")
                used.add(words[2])
    if not used:
        sys.exit(f"spare map: {path} names no used spare")
    return used


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--distance", type=float, required=True)
    parser.add_argument("--scale", type=float, default=4.0)
    parser.add_argument("--output", required=True)
    parser.add_argument("--eco-report", help="marks the spares that this ECO report names as used")
    args = parser.parse_args()
    used = read_used_spares(args.eco_report) if args.eco_report else set()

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
    used_boxes = []
    for name, master, x, y, width, height in cells:
        low_x, low_y = int(x * scale), int(y * scale)
        high_x, high_y = max(low_x + 1, int((x + width) * scale)), max(low_y + 1, int((y + height) * scale))
        if name.startswith("spare_"):
            group = name.split("_")[1]
            box = groups.setdefault(group, [x, y, x + width, y + height])
            groups[group] = [min(box[0], x), min(box[1], y), max(box[2], x + width), max(box[3], y + height)]
            if name in used:
                used_boxes.append((low_x, low_y, high_x, high_y))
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

    # USED SPARES
    if len(used_boxes) != len(used):
        sys.exit(f"spare map: {len(used) - len(used_boxes)} used spares are not placed in {args.def_file}")
    for low_x, low_y, high_x, high_y in used_boxes:
        pixels[max(0, low_y - 2):high_y + 2, max(0, low_x - 2):high_x + 2] = (40, 230, 90)

    # LEGEND
    size = 2
    line_height = 8 * size
    lines = [(None, args.def_file),
             ((240, 40, 40), f"spare group ({len(groups)})"),
             ((200, 200, 60), f"reach of a group, {args.distance:g} um"),
             ((60, 120, 200), "scan flop")]
    if used:
        lines.append(((40, 230, 90), f"used spare ({len(used)}, {args.eco_report})"))
    legend = np.zeros((line_height * len(lines) + 2 * line_height, columns, 3), dtype=np.uint8)
    for index, (shade, words) in enumerate(lines):
        y = line_height * (index + 1)
        x = line_height
        if shade is not None:
            legend[y:y + 5 * size, x:x + 5 * size] = shade
            x += 8 * size
        draw_text(legend, x, y, words, size, (230, 230, 230))

    write_png(args.output, np.concatenate([pixels[::-1], legend]))
    print(f"{args.output}: {len(groups)} spare groups, reach {args.distance:g} um, {len(used_boxes)} used spares")


if __name__ == "__main__":
    main()
