#!/usr/bin/env python3
# ============================================================================
# check_views.py : hand-off views against their layouts and netlists
# ============================================================================
"""Hold the hand-off views to their sources: instance counts of the merged
GDS (gds), a partition's LEF pins and size against its final DEF (lef), and
the Liberty models' pins and timing groups against the netlist (lib)."""

import argparse
import fnmatch
import os
import re
import sys


class ViewError(Exception):
    pass


def need_file(path):
    if not os.path.isfile(path):
        raise ViewError(f"no file at {path}")


# ----------------------------------------------------------------------------
# GDS: instances under the top cell
# ----------------------------------------------------------------------------

def check_gds(arguments):
    import klayout.db as db

    need_file(arguments.layout)
    expected = {}
    for item in arguments.count:
        pattern, _, number = item.rpartition("=")
        if not pattern or not number.isdigit():
            raise ViewError(f"count {item!r} is not PATTERN=NUMBER")
        expected[pattern] = int(number)

    # Instance names are left out, since they take most of the memory and
    # nothing here reads them.
    options = db.LoadLayoutOptions()
    options.properties_enabled = False
    layout = db.Layout()
    try:
        layout.read(arguments.layout, options)
    except RuntimeError as error:
        raise ViewError(f"{arguments.layout} could not be read: {error}")

    tops = [cell.name for cell in layout.top_cells()]
    if tops != [arguments.top]:
        raise ViewError(f"top cells are {' '.join(tops) or 'none'}, not {arguments.top} alone")

    # Copies of each cell under the top, through every level and array
    copies = {layout.cell(arguments.top).cell_index(): 1}
    for index in layout.each_cell_top_down():
        if index not in copies:
            continue
        for instance in layout.cell(index).each_inst():
            size = instance.na * instance.nb if instance.is_regular_array() else 1
            child = instance.cell_index
            copies[child] = copies.get(child, 0) + copies[index] * size

    failures = []
    for pattern, number in expected.items():
        names = sorted(layout.cell(index).name for index in copies
                       if fnmatch.fnmatchcase(layout.cell(index).name, pattern) and layout.cell(index).name != arguments.top)
        found = sum(copies[layout.cell(name).cell_index()] for name in names)
        detail = ", ".join(f"{name} {copies[layout.cell(name).cell_index()]}" for name in names) or "no cell"
        if found != number:
            failures.append(f"{found} instances of {pattern} under {arguments.top} ({detail}), expected {number}")
        else:
            print(f"PASS  views/gds/{pattern}  {found} ({detail})")
        for name in names:
            if layout.cell(name).is_empty():
                failures.append(f"cell {name} is empty, so its layout is missing")

    # Standard cells hold the library's shapes, once
    library = db.Layout()
    for path in arguments.library:
        need_file(path)
        library.read(path)
    compared = 0
    for index in copies:
        cell = layout.cell(index)
        if not library.has_cell(cell.name):
            continue
        compared += 1
        found, expected_shapes = shape_counts(layout, cell), shape_counts(library, library.cell(cell.name))
        if found != expected_shapes:
            failures.append(f"cell {cell.name} holds {sum(found.values())} shapes, "
                            f"the library {sum(expected_shapes.values())}")
    if arguments.library and not compared:
        failures.append("no cell under the top is in the library")
    elif arguments.library and not failures:
        print(f"PASS  views/gds/library  {compared} cells hold the library's shapes")
    return failures


def shape_counts(layout, cell):
    counts = {}
    for index in layout.layer_indexes():
        number = cell.shapes(index).size()
        if number:
            info = layout.get_info(index)
            key = (info.layer, info.datatype)
            counts[key] = counts.get(key, 0) + number
    return counts


# ----------------------------------------------------------------------------
# LEF against DEF: pins and size
# ----------------------------------------------------------------------------

LEF_STATEMENTS = re.compile(
    r"^(VERSION|BUSBITCHARS|DIVIDERCHAR|DATABASE|FOREIGN|CLASS|ORIGIN|SYMMETRY|SITE|SIZE|DIRECTION|USE|SHAPE"
    r"|LAYER|RECT|POLYGON|VIA|WIDTH|SPACING|DESIGNRULEWIDTH|ANTENNA\w*)\b.*;$")


def read_lef(path):
    """Macro name, size in um and pin names of a one-macro abstract."""
    need_file(path)
    macro, size, pins, blocks = None, None, [], []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            words = text.split()
            if words[0] == "MACRO" and len(words) == 2 and not blocks:
                if macro:
                    raise ViewError(f"{path}:{number}: a second macro {words[1]}")
                macro = words[1]
                blocks.append(("MACRO", macro))
            elif words[0] == "PIN" and len(words) == 2 and blocks == [("MACRO", macro)]:
                pins.append(words[1])
                blocks.append(("PIN", words[1]))
            elif words[0] in ("UNITS", "OBS", "PORT") and len(words) == 1:
                blocks.append((words[0], None))
            elif words[0] == "END" and len(words) <= 2:
                if words[1:] == ["LIBRARY"] and not blocks:
                    continue
                if not blocks:
                    raise ViewError(f"{path}:{number}: END without a block")
                kind, name = blocks.pop()
                closing = {"MACRO": [name], "PIN": [name], "UNITS": ["UNITS"]}.get(kind, [])
                if words[1:] != closing:
                    raise ViewError(f"{path}:{number}: {text!r} does not close {kind} {name or ''}".rstrip())
            elif words[0] == "SIZE" and blocks == [("MACRO", macro)]:
                match = re.match(r"^SIZE\s+(\S+)\s+BY\s+(\S+)\s*;$", text)
                if not match:
                    raise ViewError(f"{path}:{number}: unparsed size {text!r}")
                size = (float(match.group(1)), float(match.group(2)))
            elif LEF_STATEMENTS.match(text):
                continue
            else:
                raise ViewError(f"{path}:{number}: unparsed line {text!r}")
    if blocks:
        raise ViewError(f"{path}: {blocks[-1][0]} {blocks[-1][1] or ''} is never closed")
    if macro is None or size is None:
        raise ViewError(f"{path}: no macro with a size")
    return macro, size, pins


def read_def_pins(path):
    """Design name, die size in um and pin names, read up to the end of PINS."""
    need_file(path)
    design, units, die, declared, pins = None, None, None, None, []
    in_pins = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if in_pins:
                if text.startswith("END PINS"):
                    break
                if text.startswith("- "):
                    pins.append(text.split()[1].replace("\\", ""))
                elif text and not text.startswith("+") and not text.startswith(";"):
                    raise ViewError(f"{path}:{number}: unparsed line in PINS {text!r}")
                continue
            if text.startswith("DESIGN "):
                design = text.split()[1]
            elif text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            elif text.startswith("DIEAREA"):
                points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)]
                if len(points) < 2:
                    raise ViewError(f"{path}:{number}: unparsed die {text!r}")
                xs, ys = [x for x, _ in points], [y for _, y in points]
                die = (max(xs) - min(xs), max(ys) - min(ys))
            elif re.match(r"^PINS\s+\d+\s*;$", text):
                declared = int(text.split()[1])
                in_pins = True
        else:
            raise ViewError(f"{path}: no complete PINS section")
    if design is None or units is None or die is None:
        raise ViewError(f"{path}: no design name, units or die area before PINS")
    if declared != len(pins):
        raise ViewError(f"{path}: PINS declares {declared} pins and lists {len(pins)}")
    return design, (die[0] / units, die[1] / units), pins


def check_lef(arguments):
    macro, size, lef_pins = read_lef(arguments.lef)
    design, die, def_pins = read_def_pins(arguments.def_file)
    failures = []
    name = f"views/lef/{macro}"

    if macro != design:
        failures.append(f"the LEF holds macro {macro}, the DEF design {design}")
    if len(lef_pins) != len(def_pins):
        failures.append(f"{len(lef_pins)} pins in the LEF, {len(def_pins)} in the DEF")
    for pin in sorted(set(def_pins) - set(lef_pins)):
        failures.append(f"pin {pin} of the DEF is not in the LEF")
    for pin in sorted(set(lef_pins) - set(def_pins)):
        failures.append(f"pin {pin} of the LEF is not in the DEF")
    duplicates = sorted({pin for pin in lef_pins if lef_pins.count(pin) > 1})
    for pin in duplicates:
        failures.append(f"pin {pin} stands more than once in the LEF")

    # Half a database unit of the DEF either way
    tolerance = 0.5 / 1000
    if abs(size[0] - die[0]) > tolerance or abs(size[1] - die[1]) > tolerance:
        failures.append(f"LEF size {size[0]:.3f} x {size[1]:.3f} um, DEF die {die[0]:.3f} x {die[1]:.3f} um")
    if not failures:
        print(f"PASS  {name}  {len(lef_pins)} pins, {size[0]:.3f} x {size[1]:.3f} um as in the DEF")
    return failures


# ----------------------------------------------------------------------------
# Liberty against the netlist: pins and timing groups
# ----------------------------------------------------------------------------

PUNCTUATION = set("(){}:;,")
LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def liberty_tokens(path):
    need_file(path)
    with open(path) as stream:
        text = stream.read().replace("\\\n", " ")
    tokens, line, position = [], 1, 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            raise ViewError(f"{path}:{line}: unparsed text {text[position:position + 20]!r}")
        token = match.group(0)
        if token.startswith('"'):
            tokens.append((token[1:-1], line, True))
        elif not token.isspace() and not token.startswith("/*"):
            tokens.append((token, line, False))
        line += token.count("\n")
        position = match.end()
    return tokens


def parse_liberty(path):
    """Nested groups as (kind, arguments, attributes, children)."""
    tokens = liberty_tokens(path)
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise ViewError(f"{path}: ends inside a statement")
        token, line, quoted = tokens[position]
        if expected is not None and (token != expected or quoted):
            raise ViewError(f"{path}:{line}: unparsed statement at {token!r}, expected {expected!r}")
        position += 1
        return token

    def statements(closing):
        attributes, children = {}, []
        while True:
            if position >= len(tokens):
                if closing:
                    raise ViewError(f"{path}: a group is never closed")
                return attributes, children
            token, line, quoted = tokens[position]
            if token == "}" and closing and not quoted:
                take()
                return attributes, children
            if token in PUNCTUATION and not quoted:
                raise ViewError(f"{path}:{line}: unparsed statement at {token!r}")
            name = take()
            following = take()
            if following == ":":
                value = take()
                take(";")
                attributes[name] = value
            elif following == "(":
                values = []
                while position < len(tokens) and tokens[position][:3:2] != (")", False):
                    token = take()
                    if token != ",":
                        values.append(token)
                take(")")
                if position < len(tokens) and tokens[position][:3:2] == ("{", False):
                    take()
                    group_attributes, group_children = statements(True)
                    children.append((name, values, group_attributes, group_children))
                else:
                    take(";")
            else:
                raise ViewError(f"{path}:{line}: unparsed statement {name} {following}")

    _, groups = statements(False)
    return groups


def library_pins(path, cell_name):
    """Each pin of the cell with its direction, clock flag and timing count."""
    groups = parse_liberty(path)
    libraries = [group for group in groups if group[0] == "library"]
    if len(libraries) != 1:
        raise ViewError(f"{path}: {len(libraries)} library groups")
    cells = [group for group in libraries[0][3] if group[0] == "cell" and group[1] == [cell_name]]
    if len(cells) != 1:
        raise ViewError(f"{path}: no cell {cell_name}")

    pins = {}

    def add(group, inherited_timing, inherited_attributes):
        kind, values, attributes, children = group
        merged = dict(inherited_attributes, **attributes)
        timing = inherited_timing + sum(1 for child in children if child[0] == "timing")
        for value in values:
            pins[value] = {
                "direction": merged.get("direction"),
                "clock": merged.get("clock") == "true",
                "timing": timing,
            }

    for group in cells[0][3]:
        if group[0] == "pin":
            add(group, 0, {})
        elif group[0] == "bus":
            bus_timing = sum(1 for child in group[3] if child[0] == "timing")
            members = [child for child in group[3] if child[0] == "pin"]
            if not members:
                raise ViewError(f"{path}: bus {group[1][0]} lists no pins")
            for member in members:
                add(member, bus_timing, group[2])
    return pins


MODULE_PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);\s*$")


def netlist_ports(path, module):
    """Port bits of a module with their directions, and whether each is connected."""
    need_file(path)
    ports, inside, header, body = {}, False, False, []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if not inside:
                if not re.match(rf"^\s*module\s+{re.escape(module)}\b", line):
                    continue
                inside, header = True, True
            if header:
                header = ");" not in line
                continue
            if re.match(r"^\s*endmodule\b", line):
                break
            if re.match(r"^\s*(input|output|inout)\b", line):
                match = MODULE_PORT.match(line)
                if not match:
                    raise ViewError(f"{path}:{number}: unparsed port line {line.strip()!r}")
                direction, high, low, names = match.groups()
                for name in (word.strip() for word in names.split(",")):
                    if not re.match(r"^[A-Za-z_][\w$]*$", name):
                        raise ViewError(f"{path}:{number}: unparsed port name {name!r}")
                    if high is None:
                        ports[name] = direction
                    else:
                        step = 1 if int(low) <= int(high) else -1
                        for bit in range(int(low), int(high) + step, step):
                            ports[f"{name}[{bit}]"] = direction
            else:
                body.append(line)
        else:
            raise ViewError(f"{path}: no module {module} with its endmodule")
    if not ports:
        raise ViewError(f"{path}: module {module} has no ports")
    return ports, "".join(body)


def connected(body, port):
    """A port bit that the module body names in a connection or assignment."""
    name, _, bit = port.partition("[")
    pattern = re.escape(name) + (r"\s*\[\s*" + bit.rstrip("]") + r"\s*\]" if bit else r"(?![\w$\[])")
    return re.search(r"(?<![\w$.\\])" + pattern, body) is not None


def check_lib(arguments):
    ports, body = netlist_ports(arguments.verilog, arguments.module)
    failures = []
    for path in arguments.lib:
        name = os.path.splitext(os.path.basename(path))[0]
        try:
            pins = library_pins(path, arguments.module)
        except ViewError as error:
            failures.append(str(error))
            continue

        found = []
        for port, direction in sorted(ports.items()):
            if port not in pins:
                found.append(f"{name}: port {port} of the netlist has no pin")
            elif pins[port]["direction"] != direction:
                found.append(f"{name}: pin {port} is {pins[port]['direction']}, the netlist's port {direction}")
        for pin in sorted(set(pins) - set(ports)):
            found.append(f"{name}: pin {pin} is not a port of the netlist")

        # A port that the netlist leaves unconnected can have no arc, so it
        # is named rather than failed, after the netlist is searched for it.
        unconnected = []
        for pin, facts in sorted(pins.items()):
            if facts["clock"] or facts["timing"] or pin not in ports:
                continue
            if connected(body, pin):
                found.append(f"{name}: pin {pin} has no timing group")
            else:
                unconnected.append(pin)

        failures.extend(found)
        if not found:
            timed = sum(1 for facts in pins.values() if facts["timing"])
            note = f"; unconnected in the netlist and without arcs: {' '.join(unconnected)}" if unconnected else ""
            print(f"PASS  views/lib/{name}  {len(pins)} pins as in the netlist, {timed} with timing groups{note}")
    return failures


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    checks = parser.add_subparsers(dest="check", required=True)

    gds = checks.add_parser("gds", help="instance counts under the top cell")
    gds.add_argument("layout")
    gds.add_argument("--top", required=True)
    gds.add_argument("--count", action="append", required=True, help="CELL_PATTERN=NUMBER")
    gds.add_argument("--library", nargs="*", default=[], help="layouts of the standard cells")

    lef = checks.add_parser("lef", help="LEF pins and size against the final DEF")
    lef.add_argument("lef")
    lef.add_argument("def_file", metavar="def")

    lib = checks.add_parser("lib", help="Liberty pins and timing groups against the netlist")
    lib.add_argument("lib", nargs="+")
    lib.add_argument("--verilog", required=True)
    lib.add_argument("--module", required=True)

    arguments = parser.parse_args()
    try:
        failures = {"gds": check_gds, "lef": check_lef, "lib": check_lib}[arguments.check](arguments)
    except (OSError, ViewError, UnicodeDecodeError) as error:
        failures = [str(error)]
    except Exception as error:
        failures = [f"the check stopped: {type(error).__name__}: {error}"]
    for failure in failures:
        print(f"FAIL  views/{arguments.check}  {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
