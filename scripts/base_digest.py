import argparse
import hashlib
import os
import re
import sys

PLACEMENTS = ("PLACED", "FIXED", "FIRM", "COVER")
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
SOURCES = ("NETLIST", "DIST", "USER", "TIMING")
# Options that do not touch the base layers' placement, with their argument count
SKIPPED_OPTIONS = {"WEIGHT": 1, "REGION": 1, "EEQMASTER": 1, "MASKSHIFT": 1, "ROUTEHALO": 3}
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
CLASSES = ("cells", "spare_cells", "tap_cells", "fill_decap", "blocks")
SHOWN_INSTANCES = 20


class DigestError(Exception):
    pass


def cell_class(name, master):
    if not STANDARD_CELL.search(master):
        return "blocks"
    if master.startswith("TAPCELL"):
        return "tap_cells"
    if master.startswith(("FILLER", "DECAP")):
        return "fill_decap"
    if name.startswith("spare_"):
        return "spare_cells"
    return "cells"


# DEF READING
def check_end(path):
    """A DEF cut short has no END DESIGN as its last statement."""
    with open(path, "rb") as stream:
        stream.seek(0, os.SEEK_END)
        size = stream.tell()
        stream.seek(max(0, size - 4096))
        tail = stream.read().decode("ascii", errors="replace")
    lines = [line.strip() for line in tail.splitlines() if line.strip()]
    if not lines or lines[-1] != "END DESIGN":
        raise DigestError(f"{path}: no END DESIGN at its end, so the file is cut short")


def parse_component(path, line_number, tokens):
    where = f"{path} line {line_number}"
    if len(tokens) < 3 or tokens[0] != "-":
        raise DigestError(f"{where}: not a component: {' '.join(tokens)}")
    name, master = tokens[1], tokens[2]
    placement = None
    index = 3
    while index < len(tokens):
        if tokens[index] != "+" or index + 1 >= len(tokens):
            raise DigestError(f"{where}: {name}: cannot read '{' '.join(tokens[index:])}'")
        option = tokens[index + 1]
        index += 2
        if option == "SOURCE":
            if index >= len(tokens) or tokens[index] not in SOURCES:
                raise DigestError(f"{where}: {name}: bad SOURCE")
            index += 1
        elif option in PLACEMENTS:
            fields = tokens[index:index + 5]
            if len(fields) < 5 or fields[0] != "(" or fields[3] != ")" or fields[4] not in ORIENTATIONS:
                raise DigestError(f"{where}: {name}: bad {option} location '{' '.join(fields)}'")
            if placement:
                raise DigestError(f"{where}: {name}: placed twice")
            try:
                x, y = int(fields[1]), int(fields[2])
            except ValueError:
                raise DigestError(f"{where}: {name}: location is not in whole DEF units")
            placement = (option, x, y, fields[4])
            index += 5
        elif option == "UNPLACED":
            raise DigestError(f"{where}: {name} is unplaced")
        elif option == "HALO":
            if index < len(tokens) and tokens[index] == "SOFT":
                index += 1
            index += 4
        elif option in SKIPPED_OPTIONS:
            index += SKIPPED_OPTIONS[option]
        else:
            raise DigestError(f"{where}: {name}: unknown option + {option}")
        if index > len(tokens):
            raise DigestError(f"{where}: {name}: + {option} is cut short")
    if not placement:
        raise DigestError(f"{where}: {name} has no placement")
    status, x, y, orientation = placement
    return f"{name} {master} {status} {x} {y} {orientation}"


def read_def(path):
    """Design name, DEF units per micron and the component lines sorted by name."""
    if not os.path.isfile(path):
        raise DigestError(f"{path}: no such DEF")
    check_end(path)
    design = None
    units = None
    declared = None
    components = []
    statement = []
    start = 0
    ended = False
    in_properties = False
    with open(path) as stream:
        for line_number, line in enumerate(stream, 1):
            tokens = line.split()
            if not tokens or tokens[0].startswith("#"):
                continue

            # HEADER
            if declared is None:
                if tokens[0] == "PROPERTYDEFINITIONS":
                    in_properties = True
                elif tokens[:2] == ["END", "PROPERTYDEFINITIONS"]:
                    in_properties = False
                elif in_properties:
                    continue
                elif tokens[0] == "DESIGN" and len(tokens) == 3 and design is None:
                    design = tokens[1]
                elif tokens[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    if len(tokens) != 5 or not tokens[3].isdigit():
                        raise DigestError(f"{path} line {line_number}: bad UNITS statement")
                    units = int(tokens[3])
                elif tokens[0] == "COMPONENTS":
                    if len(tokens) != 3 or tokens[2] != ";" or not tokens[1].isdigit():
                        raise DigestError(f"{path} line {line_number}: bad COMPONENTS header")
                    declared = int(tokens[1])
                continue

            # COMPONENTS
            if tokens[:2] == ["END", "COMPONENTS"]:
                if statement:
                    raise DigestError(f"{path} line {start}: component without its closing ;")
                ended = True
                break
            if not statement:
                if tokens[0] != "-":
                    raise DigestError(f"{path} line {line_number}: not a component: {line.strip()}")
                start = line_number
            statement += tokens
            if statement[-1] == ";":
                components.append(parse_component(path, start, statement[:-1]))
                statement = []

    if design is None:
        raise DigestError(f"{path}: no DESIGN statement")
    if units is None:
        raise DigestError(f"{path}: no UNITS DISTANCE MICRONS ahead of the components")
    if declared is None:
        raise DigestError(f"{path}: no COMPONENTS section")
    if not ended:
        raise DigestError(f"{path}: no END COMPONENTS, so the file is cut short")
    if len(components) != declared:
        raise DigestError(f"{path}: COMPONENTS declares {declared} components, {len(components)} are listed")
    components.sort()
    names = [line.split(" ", 1)[0] for line in components]
    for previous, name in zip(names, names[1:]):
        if previous == name:
            raise DigestError(f"{path}: {name} is listed twice")
    return design, units, components


# DIGEST
# The hash covers the component lines sorted by name in code-point order, each
# ending in a newline, so that it does not depend on the locale.
def summarize(design, units, components):
    classes = dict.fromkeys(CLASSES, 0)
    masters = {}
    for line in components:
        name, master = line.split(" ", 2)[:2]
        classes[cell_class(name, master)] += 1
        masters[master] = masters.get(master, 0) + 1
    text = "".join(line + "\n" for line in components)
    return {
        "level": design,
        "units": units,
        "instances": len(components),
        "classes": classes,
        "masters": dict(sorted(masters.items())),
        "sha256": hashlib.sha256(text.encode()).hexdigest(),
    }


def digest_lines(summary, generator):
    lines = [
        f"# Generated by scripts/base_digest.py ({generator}) from the final layout of {summary['level']}. "
        "Do not edit by hand.",
        "# Blocks (SRAMs, lanes) are instances whose master has no ASAP7 standard-cell suffix "
        "(_ASAP7_75t_R, _L or _SL).",
        "# Tap cells are TAPCELL*, fill and decap are FILLER* and DECAP*, spare cells are named spare_*, "
        "and cells are the other standard cells.",
        f"level {summary['level']}",
        f"units {summary['units']}",
        f"instances {summary['instances']}",
    ]
    lines += [f"class {name} {count}" for name, count in summary["classes"].items()]
    lines += [f"master {name} {count}" for name, count in summary["masters"].items()]
    lines.append(f"sha256 {summary['sha256']}")
    return lines


def read_digest(path):
    if not os.path.isfile(path):
        raise DigestError(f"{path}: no such digest")
    summary = {"classes": {}, "masters": {}}
    with open(path) as stream:
        for line_number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            try:
                if fields[0] in ("level", "sha256") and len(fields) == 2:
                    summary[fields[0]] = fields[1]
                elif fields[0] in ("units", "instances") and len(fields) == 2:
                    summary[fields[0]] = int(fields[1])
                elif fields[0] == "class" and len(fields) == 3 and fields[1] in CLASSES:
                    summary["classes"][fields[1]] = int(fields[2])
                elif fields[0] == "master" and len(fields) == 3:
                    summary["masters"][fields[1]] = int(fields[2])
                else:
                    raise ValueError
            except ValueError:
                raise DigestError(f"{path} line {line_number}: cannot read '{line.strip()}'")
    missing = [key for key in ("level", "units", "instances", "sha256") if key not in summary]
    missing += [f"class {name}" for name in CLASSES if name not in summary["classes"]]
    if missing:
        raise DigestError(f"{path}: no {', '.join(missing)}")
    if sum(summary["classes"].values()) != summary["instances"] or \
            sum(summary["masters"].values()) != summary["instances"]:
        raise DigestError(f"{path}: class or master counts do not add up to {summary['instances']} instances")
    return summary


# INSTANCE LISTS
def write_list(path, summary, components):
    with open(path, "w") as stream:
        stream.write(f"# sha256 {summary['sha256']}\n")
        stream.writelines(line + "\n" for line in components)


def read_list(path, sha256):
    """The instance lines of a side list, or None where the list cannot be trusted."""
    if not os.path.isfile(path):
        return None
    with open(path) as stream:
        header = stream.readline().split()
        components = [line.rstrip("\n") for line in stream]
    text = "".join(line + "\n" for line in components)
    if header != ["#", "sha256", sha256] or hashlib.sha256(text.encode()).hexdigest() != sha256:
        return None
    return components


def differing_instances(reference, components):
    """(name, reason, digest line, layout line) for each instance that differs."""
    old = {line.split(" ", 1)[0]: line for line in reference}
    new = {line.split(" ", 1)[0]: line for line in components}
    found = []
    for name in sorted(old.keys() | new.keys()):
        before, after = old.get(name), new.get(name)
        if before == after:
            continue
        if before is None:
            found.append((name, "added", "-", after))
            continue
        if after is None:
            found.append((name, "removed", before, "-"))
            continue
        old_fields, new_fields = before.split(" ")[1:], after.split(" ")[1:]
        reasons = []
        if old_fields[0] != new_fields[0]:
            reasons.append("master")
        if old_fields[1] != new_fields[1]:
            reasons.append("status")
        if old_fields[2:4] != new_fields[2:4]:
            reasons.append("location")
        if old_fields[4] != new_fields[4]:
            reasons.append("orientation")
        found.append((name, " and ".join(reasons) + " differ" + ("" if len(reasons) > 1 else "s"), before, after))
    return found


# MODES
def write(arguments):
    if os.path.exists(arguments.output):
        os.remove(arguments.output)
    design, units, components = read_def(arguments.def_file)
    if design != arguments.level:
        raise DigestError(f"{arguments.def_file}: the DEF is of {design}, not {arguments.level}")
    summary = summarize(design, units, components)
    lines = digest_lines(summary, arguments.generator)
    with open(arguments.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    if arguments.list:
        write_list(arguments.list, summary, components)
    classes = ", ".join(f"{count} {name}" for name, count in summary["classes"].items())
    print(f"{arguments.output}: {design}, {summary['instances']} instances ({classes}), sha256 {summary['sha256']}")
    return 0


def compare(arguments):
    digest = read_digest(arguments.digest)
    design, units, components = read_def(arguments.def_file)
    if design != arguments.level or digest["level"] != arguments.level:
        raise DigestError(f"{arguments.level}: the DEF is of {design} and the digest of {digest['level']}")
    summary = summarize(design, units, components)
    if arguments.list:
        write_list(arguments.list, summary, components)

    level = arguments.level
    results = []

    def check(label, expected, found, quiet=False):
        if expected != found:
            results.append(f"FAIL: {level} {label}: {expected} in the digest, {found} in the layout")
        elif not quiet:
            results.append(f"PASS: {level} {label} {found}")
        return expected == found

    # COUNTS
    check("units", digest["units"], units)
    check("instances", digest["instances"], summary["instances"])
    for name in CLASSES:
        check(f"class {name}", digest["classes"][name], summary["classes"][name])
    masters = sorted(digest["masters"].keys() | summary["masters"].keys())
    same_masters = [check(f"master {name}", digest["masters"].get(name, 0), summary["masters"].get(name, 0), True)
                    for name in masters]
    if all(same_masters):
        results.append(f"PASS: {level} masters {len(masters)}, every count as in the digest")

    # PLACEMENT
    notes = []
    if digest["sha256"] == summary["sha256"]:
        results.append(f"PASS: {level} sha256 {summary['sha256']}")
    else:
        results.append(f"FAIL: {level} sha256: the placement differs from the digest")
        notes.append(f"note: sha256 {digest['sha256']} in the digest, {summary['sha256']} in the layout")
        reference = read_list(arguments.reference_list, digest["sha256"]) if arguments.reference_list else None
        if reference is None:
            notes.append(f"note: no instance list of this digest ({arguments.reference_list or 'none given'}), "
                         "so the instances that differ are not named")
        else:
            found = differing_instances(reference, components)
            results.append(f"FAIL: {level} instances that differ from the digest's list: {len(found)}")
            for name, reason, before, after in found[:SHOWN_INSTANCES]:
                results.append(f"FAIL: {level} instance {name}: {reason}")
                notes.append(f"note: {before} in the digest, {after} in the layout")

    print("\n".join(results + notes))
    return 1 if any(line.startswith("FAIL") for line in results) else 0


def main():
    parser = argparse.ArgumentParser()
    modes = parser.add_subparsers(dest="mode", required=True)
    write_mode = modes.add_parser("write")
    write_mode.add_argument("--output", required=True, help="digest to write")
    write_mode.add_argument("--generator", required=True, help="make rule named in the digest")
    compare_mode = modes.add_parser("compare")
    compare_mode.add_argument("--digest", required=True, help="committed digest")
    compare_mode.add_argument("--reference-list", help="instance list written with the digest")
    for mode in (write_mode, compare_mode):
        mode.add_argument("--level", required=True)
        mode.add_argument("--def", dest="def_file", required=True)
        mode.add_argument("--list", help="sorted instance list to write beside the digest")
    arguments = parser.parse_args()
    return write(arguments) if arguments.mode == "write" else compare(arguments)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (DigestError, OSError, ValueError, UnicodeDecodeError) as error:
        print(f"base digest: {error}", file=sys.stderr)
        sys.exit(2)
