import argparse
import re
import sys

WIRING = re.compile(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\b")


def net_wiring(path):
    """Each signal net's wiring in a DEF, as one normalized string."""
    wiring = {}
    try:
        stream = open(path)
    except OSError as error:
        sys.exit(f"{path}: {error.strerror}")
    with stream:
        inside = False
        closed = False
        name = None
        text = []
        for line in stream:
            fields = line.split()
            if not inside:
                if fields[:1] == ["NETS"]:
                    inside = True
                continue
            if fields[:2] == ["END", "NETS"]:
                closed = True
                break
            if name is None:
                if fields[:1] != ["-"] or len(fields) < 2:
                    sys.exit(f"{path}: a net's text does not start with '- name': {line.rstrip()}")
                name = fields[1]
                text = []
            text.append(" ".join(fields))
            if line.rstrip().endswith(";"):
                joined = " ".join(text)
                match = WIRING.search(joined)
                wiring[name] = joined[match.start():] if match else ""
                name = None
    if not closed:
        sys.exit(f"{path}: no complete NETS section")
    return wiring


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    start = net_wiring(args.start)
    eco = net_wiring(args.eco)
    removed = sorted(set(start) - set(eco))
    if removed:
        sys.exit(f"{args.eco}: {len(removed)} nets of the start are gone, first {removed[0]}")
    changed = sorted(name for name in eco if start.get(name) != eco[name])

    touched = set()
    with open(args.report) as stream:
        for line in stream:
            fields = line.split()
            if fields[:1] == ["net"]:
                touched.add(fields[1].replace("[", "\\[").replace("]", "\\]"))
    missing = sorted(touched - set(eco))
    if missing:
        sys.exit(f"{args.eco}: touched net {missing[0]} is not in the DEF")
    unrouted = sorted(name for name in touched if not eco[name])
    if unrouted:
        sys.exit(f"{args.eco}: touched net {unrouted[0]} has no wiring")

    neighbours = [name for name in changed if name not in touched]
    with open(args.report, "a") as stream:
        stream.write(f"nets_rerouted {len(changed)}\n")
        for name in neighbours:
            stream.write(f"rerouted {name}\n")
    print(f"{args.eco}: {len(changed)} nets rerouted, {len(neighbours)} of them untouched neighbours")


if __name__ == "__main__":
    main()
