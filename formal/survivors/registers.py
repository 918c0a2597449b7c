import argparse
import json
import re
import sys

# Writes the assumption that two instances of a unit start in the same state,
# one line for each register of the unit as synthesis reads it.


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--json", required=True, help="the unit after proc and flatten")
    parser.add_argument("--module", required=True)
    parser.add_argument("--gold", required=True, help="instance path of the reference copy")
    parser.add_argument("--dut", required=True, help="instance path of the mutated copy")
    args = parser.parse_args()

    with open(args.json) as handle:
        design = json.load(handle)
    module = design["modules"].get(args.module)
    if module is None:
        print(f"{args.module} is not in {args.json}", file=sys.stderr)
        return 1

    stored = set()
    for cell in module["cells"].values():
        if "dff" in cell["type"] or "dlatch" in cell["type"]:
            stored.update(bit for bit in cell["connections"]["Q"] if isinstance(bit, int))

    names = []
    for name, net in module["netnames"].items():
        if net.get("hide_name") or not re.fullmatch(r"[A-Za-z_][\w.]*", name):
            continue
        if net["bits"] and all(isinstance(bit, int) and bit in stored for bit in net["bits"]):
            names.append(name)
    if not names:
        print(f"no registers found in {args.module}", file=sys.stderr)
        return 1

    for name in sorted(names):
        print(f"assume ({args.gold}.{name} == {args.dut}.{name});")
    return 0


if __name__ == "__main__":
    sys.exit(main())
