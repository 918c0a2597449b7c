import argparse
import re
import sys

from netlist import Connectivity, NetlistError, read_lef_directions, read_verilog

# Gates of the same pins and another function
PARTNERS = [("NAND", "NOR"), ("AND", "OR"), ("XNOR", "XOR"), ("AO", "OA"), ("INV", "BUF")]


def remove_output(text, port):
    header = re.compile(r"(module\s+\S+\s*\()(.*?)(\);)", re.DOTALL)
    match = header.search(text)
    if not match:
        raise NetlistError("no module header")
    ports = [name.strip() for name in match.group(2).split(",")]
    if port not in ports:
        raise NetlistError(f"no port {port}")
    ports.remove(port)
    text = text[:match.start(2)] + ",\n    ".join(ports) + text[match.end(2):]
    declaration = re.compile(r"^(\s*)output(\s+(\[\d+:\d+\]\s+)?)" + re.escape(port) + r"\s*;", re.MULTILINE)
    text, count = declaration.subn(lambda found: f"{found.group(1)}wire{found.group(2)}{port};", text, count=1)
    if count != 1:
        raise NetlistError(f"no output declaration of {port}")
    return text


def swap_nets(text, first, second):
    pattern = re.compile(r"\(\s*(" + re.escape(first) + "|" + re.escape(second) + r")\s*\)")
    count = 0

    def exchange(found):
        nonlocal count
        count += 1
        return "(" + (second if found.group(1) == first else first) + ")"

    text = pattern.sub(exchange, text)
    if count < 2:
        raise NetlistError(f"{first} and {second} are connected at {count} pins")
    return text, count


def partner(cell, library):
    for one, other in PARTNERS:
        for source, target in ((one, other), (other, one)):
            if cell.startswith(source):
                rest = cell[len(source):]
                function = re.match(r"^(\d*)", rest).group(1)
                suffix = cell[cell.index("_ASAP7"):] if "_ASAP7" in cell else ""
                exact = target + rest
                if exact in library and library[exact].keys() == library[cell].keys():
                    return exact
                for candidate in sorted(library, key=lambda name: (len(name), name)):
                    if (candidate.startswith(target + function + "x") and candidate.endswith(suffix)
                            and library[candidate].keys() == library[cell].keys()):
                        return candidate
    return None


def change_gate(text, path, top, register, library):
    modules = read_verilog(path)
    module = modules[top]
    nets = Connectivity(module, modules, library)
    matches = [instance for instance in module.instances if instance.name.startswith(register)]
    if len(matches) != 1:
        raise NetlistError(f"{len(matches)} instances match {register}")
    data = matches[0].pins.get("D")
    driver = nets.driver(data) if data else None
    if driver is None or driver[0] is None:
        raise NetlistError(f"{matches[0].name}/D has no gate driving it")
    gate = driver[0]
    new_cell = partner(gate.cell, library)
    if new_cell is None:
        raise NetlistError(f"no gate of the same pins stands in for {gate.cell}")
    line = re.compile(r"^(\s*)" + re.escape(gate.cell) + r"(\s+\\?" + re.escape(gate.name) + r"\s)", re.MULTILINE)
    text, count = line.subn(lambda found: found.group(1) + new_cell + found.group(2), text, count=1)
    if count != 1:
        raise NetlistError(f"instance {gate.name} not found in the text")
    return text, f"{gate.name}: {gate.cell} -> {new_cell}"


def read_edits(path):
    edits = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if (words[0], len(words)) not in (("swap-nets", 3), ("change-driver-of", 2)):
                raise NetlistError(f"{path}:{number}: cannot read {line.strip()!r}")
            edits.append(words)
    return edits


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--remove-output", action="append", default=[])
    parser.add_argument("--edits", help="lines of 'swap-nets NET NET' or 'change-driver-of REGISTER'")
    args = parser.parse_args()

    try:
        with open(args.input) as handle:
            text = handle.read()
        for words in read_edits(args.edits) if args.edits else []:
            if words[0] == "swap-nets":
                text, count = swap_nets(text, words[1], words[2])
                print(f"swapped {words[1]} and {words[2]} at {count} pins")
            else:
                library = read_lef_directions(args.lef)
                text, change = change_gate(text, args.input, args.top, words[1], library)
                print(f"changed {change}")
        for port in args.remove_output:
            text = remove_output(text, port)
    except (NetlistError, OSError, KeyError) as error:
        print(f"netlist edit: {error}")
        return 1
    with open(args.output, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
