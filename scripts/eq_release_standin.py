import argparse
import re
import sys

MODULE = re.compile(r"^\s*module\s+(\S+?)\s*\((.*?)\);(.*?)^\s*endmodule\b", re.MULTILINE | re.DOTALL)
INSTANCE = re.compile(r"^(\s*)(\w+)\s+(\\\S+\s|[\w$]+\s)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.DOTALL)
ASSIGN = re.compile(r"^\s*assign\s+(.*?);", re.MULTILINE | re.DOTALL)
GATE_CELL = re.compile(r"^ICGx\w+_ASAP7_75t_\w+$")
REGISTER_CELL = re.compile(r"^DFFHQN?x\d_ASAP7_75t_\w+$")
GATE_NAME = re.compile(r"^(.*)u_icg\.(?:g_cell\.)?u_cell$")
GATE_PINS = {"GCLK", "CLK", "ENA", "SE"}


class StandInError(Exception):
    pass


def net(text):
    """An escaped name ends at white space, so one is kept before the bracket."""
    return text + " " if text.startswith("\\") else text


def plain(name):
    return name.strip().lstrip("\\")


def pins_of(text, name):
    pins = dict(PIN.findall(text))
    if not pins:
        raise StandInError(f"{name}: cannot read its pins")
    return pins


def convert(module, ports, body, record):
    instances = []
    for found in INSTANCE.finditer(body):
        indent, cell, name, text = found.groups()
        if cell in ("module", "assign", "wire", "input", "output"):
            continue
        instances.append((found, cell, plain(name), pins_of(text, plain(name))))
    by_name = {name: (cell, pins) for found, cell, name, pins in instances}
    assigned = " ".join(ASSIGN.findall(body))
    port_names = set(re.findall(r"[\w\\.\[\]$]+", ports))

    by_found = {name: (found, pins) for found, cell, name, pins in instances}
    edits = {}
    wires = []
    cells = []
    removed = []
    for found, cell, name, pins in instances:
        if not GATE_CELL.match(cell):
            continue
        if set(pins) != GATE_PINS:
            raise StandInError(f"{module}/{name}: a {cell} with pins {sorted(pins)}")
        gated = pins["GCLK"]
        loads = [(other, pin) for _, other_cell, other, other_pins in instances if other != name
                 for pin, value in other_pins.items() if value == gated]
        wrapper = GATE_NAME.match(name)
        macro = f"{wrapper.group(1)}u_mem" if wrapper else None

        # A macro takes no edge while its ce_in is low, so a gate in front of
        # one becomes a buffer, and only where its enable is that very net.
        if macro in by_name:
            macro_pins = by_name[macro][1]
            if macro_pins.get("ce_in") != pins["ENA"]:
                raise StandInError(f"{module}/{name}: enable {pins['ENA']} is not the ce_in "
                                   f"({macro_pins.get('ce_in')}) of {macro}")
            if loads != [(macro, "clk")] or gated in assigned or gated in port_names:
                raise StandInError(f"{module}/{name}: clocks more than {macro}")
            edits[found.span()] = (f"{found.group(1)}BUFx2_ASAP7_75t_R {found.group(3)} "
                                   f"(.A({net(pins['CLK'])}), .Y({net(gated)}));")
            record.append(f"macro {module}/{name}")
            continue

        # A gate whose clock leaves the module stays a cell. Its generate
        # scope is dropped from the name, so it pairs with the same gate of
        # release 1.2, which had none.
        registers = [other for other, pin in loads if pin == "CLK" and REGISTER_CELL.match(by_name[other][0])]
        if len(registers) != len(loads) or not registers or gated in assigned or gated in port_names:
            kept = name.replace("g_cell.", "")
            edits[found.span()] = found.group(0).replace(found.group(3), f"\\{kept} ", 1)
            record.append(f"kept {module}/{name} as {kept}")
            continue

        # Each register behind the gate loads on its clock through a
        # multiplexer that holds it while the gate would be shut.
        index = len(record)
        enable = f"\\standin_{index}_enable "
        hold = f"\\standin_{index}_hold "
        wires.extend([enable, hold])
        cells.append(f"  OR2x2_ASAP7_75t_R \\standin_{index}_or  (.A({net(pins['ENA'])}), .B({net(pins['SE'])}), "
                     f".Y({enable}));\n"
                     f"  INVx1_ASAP7_75t_R \\standin_{index}_inv  (.A({enable}), .Y({hold}));\n")
        edits[found.span()] = ""
        removed.append(gated)
        declaration = re.search(r"^\s*wire\s+" + re.escape(gated) + r"\s*;", body, re.MULTILINE)
        if declaration:
            edits[declaration.span()] = ""
        for bit, register in enumerate(registers):
            register_found, register_pins = by_found[register]
            state = f"\\standin_{index}_{bit}_state "
            data = f"\\standin_{index}_{bit}_data "
            wires.extend([state, data])
            if "QN" in register_pins:
                cells.append(f"  INVx1_ASAP7_75t_R \\standin_{index}_{bit}_q  (.A({net(register_pins['QN'])}), "
                             f".Y({state}));\n")
            else:
                cells.append(f"  assign {state}= {register_pins['Q']};\n")
            cells.append(f"  AO22x1_ASAP7_75t_R \\standin_{index}_{bit}_mux  (.A1({enable}), "
                         f".A2({net(register_pins['D'])}), .B1({hold}), .B2({state}), .Y({data}));\n")
            text = register_found.group(0)
            text = re.sub(r"\.CLK\s*\(\s*" + re.escape(gated) + r"\s*\)", lambda _: f".CLK({net(pins['CLK'])})", text)
            text = re.sub(r"\.D\s*\(\s*" + re.escape(register_pins["D"]) + r"\s*\)", lambda _: f".D({data})", text)
            edits[register_found.span()] = text
        record.append(f"enable {module}/{name} {len(registers)} registers")

    pieces = []
    position = 0
    for (start, end), text in sorted(edits.items()):
        pieces.append(body[position:start])
        pieces.append(text)
        position = end
    pieces.append(body[position:])
    result = "".join(pieces)
    for gated in removed:
        if re.search(r"(?<![\w\\$])" + re.escape(gated) + r"(?![\w$])", result):
            raise StandInError(f"{module}: {gated} is still read once its gate is gone")
    declarations = "".join(f"\n  wire {wire};" for wire in wires)
    return declarations + result + "".join(cells)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--list", required=True)
    args = parser.parse_args()
    record = []
    try:
        with open(args.input) as handle:
            text = handle.read()
        if not MODULE.search(text):
            raise StandInError(f"{args.input} holds no module")

        def module(found):
            body = convert(found.group(1), found.group(2), found.group(3), record)
            return found.group(0)[:found.start(3) - found.start(0)] + body + found.group(0)[found.end(3) - found.start(0):]

        text = MODULE.sub(module, text)
    except (OSError, StandInError) as error:
        print(f"stand-in: {error}")
        return 1

    with open(args.output, "w") as handle:
        handle.write(text)
    with open(args.list, "w") as handle:
        handle.write("".join(line + "\n" for line in record))
    kinds = [line.split()[0] for line in record]
    print(f"stand-in: {args.input}: {kinds.count('enable')} gates as register enables, "
          f"{kinds.count('macro')} macro gates as buffers, {kinds.count('kept')} kept")
    return 0


if __name__ == "__main__":
    sys.exit(main())
