import argparse
import re
import sys

# Table groups whose largest entry is compared, per pin, related pin and
# timing type
TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition",
          "rise_constraint", "fall_constraint")


def read_arcs(path):
    """Largest entry of each timing table, keyed by pin, related pin, type and table."""
    arcs = {}
    pin = related = kind = None
    depth = 0
    pin_depth = timing_depth = None
    table = None
    values = []
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            match = re.match(r"pin\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", text)
            if match:
                pin, pin_depth = match.group(1), depth
            if re.match(r"timing\s*\(\s*\)\s*\{", text):
                related, kind, timing_depth = None, "combinational", depth
            match = re.match(r"related_pin\s*:\s*\"?([^\";]+)\"?\s*;", text)
            if match:
                related = match.group(1)
            match = re.match(r"timing_type\s*:\s*\"?([^\";]+)\"?\s*;", text)
            if match:
                kind = match.group(1)
            match = re.match(r"(\w+)\s*\(", text)
            if match and match.group(1) in TABLES and timing_depth is not None:
                table = match.group(1)
            if table and text.startswith("values"):
                values = []
            if table and values is not None:
                values += [float(number) for number in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", text.replace("values", ""))]
            depth += text.count("{") - text.count("}")
            if table and "}" in text and not text.startswith("values"):
                if values:
                    key = (pin, related, kind, table)
                    arcs[key] = max(arcs.get(key, float("-inf")), max(values))
                table, values = None, []
            if timing_depth is not None and depth <= timing_depth:
                timing_depth = None
            if pin_depth is not None and depth <= pin_depth:
                pin, pin_depth = None, None
    if not arcs:
        raise ValueError(f"{path}: no timing tables read")
    return arcs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--show", type=int, default=5)
    args = parser.parse_args()
    try:
        before = read_arcs(args.before)
        after = read_arcs(args.after)
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1
    missing = sorted(set(before) ^ set(after))
    changes = sorted(((after[key] - before[key], key) for key in before if key in after),
                     key=lambda item: -abs(item[0]))
    print(f"{args.after}: {len(changes)} tables in both, {len(missing)} in one only")
    for change, (pin, related, kind, table) in changes[:args.show]:
        print(f"  {pin} from {related} ({kind}, {table}): {before[(pin, related, kind, table)]:.2f} -> "
              f"{after[(pin, related, kind, table)]:.2f} ({change:+.2f})")
    for key in missing[:args.show]:
        print(f"  only in one view: {key}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
