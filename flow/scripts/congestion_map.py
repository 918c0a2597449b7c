import argparse
import re
import struct
import zlib

import numpy as np

# Track pitch and direction of each signal layer of the platform, in um
LAYERS = {
    "M2": (0.039, "H"),
    "M3": (0.036, "V"),
    "M4": (0.048, "H"),
    "M5": (0.048, "V"),
    "M6": (0.064, "H"),
    "M7": (0.064, "V"),
}


def read_guides(path):
    boxes = []
    pattern = re.compile(r"^(-?\d+) (-?\d+) (-?\d+) (-?\d+) (\S+)$")
    with open(path) as guides:
        for line in guides:
            match = pattern.match(line.strip())
            if match and match.group(5) in LAYERS:
                boxes.append((*map(int, match.groups()[:4]), match.group(5)))
    return boxes


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        image.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        image.write(chunk(b"IEND", b""))


def colour(ratio):
    # Blue through green and yellow to red at full use, white above it
    stops = np.array([[0.0, 20, 20, 90], [0.35, 30, 140, 60], [0.7, 230, 210, 40],
                      [1.0, 220, 30, 30], [1.3, 255, 255, 255]])
    ratio = np.clip(ratio, 0.0, 1.3)
    channels = [np.interp(ratio, stops[:, 0], stops[:, k]) for k in (1, 2, 3)]
    return np.stack(channels, axis=-1).astype(np.uint8)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--guides", required=True)
    parser.add_argument("--dbu", type=int, default=1000)
    parser.add_argument("--scale", type=int, default=4)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # GCELL GRID
    # Global routes are whole gcells, so the smallest guide side is the gcell.
    boxes = read_guides(args.guides)
    gcell = min(min(box[2] - box[0], box[3] - box[1]) for box in boxes)
    width = max(box[2] for box in boxes) // gcell + 1
    height = max(box[3] for box in boxes) // gcell + 1

    # DEMAND AND CAPACITY
    # Each guide uses one track of its layer in every gcell it covers, and a
    # gcell holds as many tracks of a layer as fit across it.
    demand = np.zeros((height, width))
    layers = {box[4] for box in boxes}
    capacity = sum(gcell / args.dbu / LAYERS[layer][0] for layer in layers)
    for x_low, y_low, x_high, y_high, layer in boxes:
        demand[y_low // gcell:y_high // gcell, x_low // gcell:x_high // gcell] += 1.0
    ratio = demand / capacity

    pixels = colour(ratio[::-1])
    pixels = pixels.repeat(args.scale, axis=0).repeat(args.scale, axis=1)
    write_png(args.output, pixels)
    print(f"{args.output}: {width} x {height} gcells of {gcell / args.dbu:.3f} um, "
          f"use at most {ratio.max():.2f}, mean {ratio.mean():.2f}")


if __name__ == "__main__":
    main()
