import json
import sys


def main():
    if len(sys.argv) != 2:
        print("usage: pin_plan.py REFERENCE.json", file=sys.stderr)
        return 2
    with open(sys.argv[1]) as stream:
        reference = json.load(stream)
    pins = reference.get("pins")
    if not pins:
        print(f"pin plan: {sys.argv[1]} holds no pins", file=sys.stderr)
        return 1

    # One pin a line: name, layer and rectangle in um
    for name in sorted(pins):
        shapes = pins[name]["shapes"]
        if len(shapes) != 1:
            print(f"pin plan: {name} has {len(shapes)} shapes, expected one", file=sys.stderr)
            return 1
        layer, x0, y0, x1, y1 = shapes[0]
        print(f"{{{name}}} {layer} {x0} {y0} {x1} {y1}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
