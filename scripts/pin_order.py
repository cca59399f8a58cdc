#!/usr/bin/env python3
# ============================================================================
# pin_order.py : pin order tables from the final DEFs
# ============================================================================

import argparse
import hashlib
import os
import pathlib
import re
import sys
import textwrap

LEVELS = ("splicer", "encoder", "decoder")

TITLES = {
    "splicer": "Top (splicer)",
    "encoder": "Encoder Partition",
    "decoder": "Decoder Partition",
}

# Edges in the order of the tables, with the sense of their offsets
EDGES = (
    ("west", "from south to north"),
    ("north", "from west to east"),
    ("east", "from south to north"),
    ("south", "from west to east"),
)

# (x, y) of a pin shape for each placement orientation
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (-y, -x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x),
}

SUPPLY_USES = {"POWER", "GROUND"}


class DefError(Exception):
    pass


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------

def tokens_of(text):
    return re.findall(r"[()]|[^\s()]+", text)


def strip_comment(line):
    match = re.search(r"(^|\s)#", line)
    return line[:match.start()] if match else line


def point(tokens, index, path, name):
    if index + 3 >= len(tokens) or tokens[index] != "(" or tokens[index + 3] != ")":
        raise DefError(f"{path}: pin {name}: a point is not of the form ( x y )")
    try:
        return float(tokens[index + 1]), float(tokens[index + 2]), index + 4
    except ValueError:
        raise DefError(f"{path}: pin {name}: unread point ( {tokens[index + 1]} {tokens[index + 2]} )")


def read_header_and_pins(path):
    """DESIGN, UNITS, DIEAREA and the text of the PINS section."""
    header = {}
    pins_text = []
    count = None
    state = "header"
    with open(path, errors="replace") as stream:
        for line in stream:
            text = strip_comment(line).strip()
            if state == "header":
                if text.startswith("DESIGN "):
                    header["design"] = text.split()[1].rstrip(";")
                elif text.startswith("UNITS DISTANCE MICRONS"):
                    header["units"] = float(text.split()[3])
                elif text.startswith("DIEAREA") or "diearea" in header and ";" not in header["diearea"]:
                    header["diearea"] = (header.get("diearea", "") + " " + text).strip()
                elif re.match(r"PINS\s+\d+\s*;", text):
                    count = int(text.split()[1])
                    state = "pins"
            elif state == "pins":
                if text.startswith("END PINS"):
                    state = "done"
                    break
                pins_text.append(text)
    if state == "header":
        raise DefError(f"{path}: no PINS section")
    if state == "pins":
        raise DefError(f"{path}: the PINS section has no END PINS")
    for key in ("design", "units", "diearea"):
        if key not in header:
            raise DefError(f"{path}: no {key.upper()} statement before the PINS section")
    return header, count, " ".join(pins_text)


def die_of(header, path):
    numbers = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", header["diearea"])
    if len(numbers) < 2:
        raise DefError(f"{path}: unread DIEAREA: {header['diearea']}")
    xs = [float(x) for x, _ in numbers]
    ys = [float(y) for _, y in numbers]
    return min(xs), min(ys), max(xs), max(ys)


def read_pin(statement, path):
    tokens = tokens_of(statement)
    if len(tokens) < 2 or tokens[0] != "-":
        raise DefError(f"{path}: a PINS statement does not start with a pin name: {statement[:80]}")
    name = tokens[1].replace("\\", "")
    pin = {"name": name, "use": "SIGNAL", "ports": []}
    port = None
    index = 2
    while index < len(tokens):
        if tokens[index] != "+":
            raise DefError(f"{path}: pin {name}: unexpected word {tokens[index]}")
        keyword = tokens[index + 1] if index + 1 < len(tokens) else ""
        index += 2
        if keyword == "PORT":
            port = {"shapes": [], "place": None}
            pin["ports"].append(port)
            continue
        if keyword in ("LAYER", "POLYGON", "VIA", "FIXED", "PLACED", "COVER") and port is None:
            port = {"shapes": [], "place": None}
            pin["ports"].append(port)
        if keyword in ("NET", "USE"):
            pin[keyword.lower()] = tokens[index]
            index += 1
        elif keyword in ("LAYER", "POLYGON"):
            layer = tokens[index]
            index += 1
            points = []
            while index < len(tokens) and tokens[index] != "+":
                if tokens[index] == "(":
                    x, y, index = point(tokens, index, path, name)
                    points.append((x, y))
                else:
                    index += 1
            if len(points) < 2:
                raise DefError(f"{path}: pin {name}: a {keyword} shape without two points")
            port["shapes"].append((layer, points))
        elif keyword == "VIA":
            via = tokens[index]
            x, y, index = point(tokens, index + 1, path, name)
            port["shapes"].append((via, [(x, y), (x, y)]))
        elif keyword in ("FIXED", "PLACED", "COVER"):
            x, y, index = point(tokens, index, path, name)
            orientation = tokens[index] if index < len(tokens) else ""
            if orientation not in ORIENTATIONS:
                raise DefError(f"{path}: pin {name}: unknown orientation {orientation}")
            port["place"] = (x, y, orientation)
            index += 1
        else:
            while index < len(tokens) and tokens[index] != "+":
                index += 1
    return pin


def placed_shapes(pin, path):
    """[(layer, (x0, y0, x1, y1)) in DEF units] of each port, placed on the die."""
    ports = []
    for port in pin["ports"]:
        if not port["shapes"]:
            continue
        if port["place"] is None:
            raise DefError(f"{path}: pin {pin['name']} has a shape that is not placed")
        x0, y0, orientation = port["place"]
        turn = ORIENTATIONS[orientation]
        shapes = []
        for layer, points in port["shapes"]:
            moved = [turn(x, y) for x, y in points]
            xs = [x0 + x for x, _ in moved]
            ys = [y0 + y for _, y in moved]
            shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
        ports.append(shapes)
    if not ports:
        raise DefError(f"{path}: pin {pin['name']} has no placed shape")
    return ports


def read_def(path):
    try:
        header, count, text = read_header_and_pins(path)
    except OSError as error:
        raise DefError(f"{path}: {error.strerror}")
    die = die_of(header, path)
    statements = [part.strip() for part in text.split(";") if part.strip()]
    pins = [read_pin(statement, path) for statement in statements]
    if count is not None and count != len(pins):
        raise DefError(f"{path}: PINS {count} announced, {len(pins)} read")
    signals = [pin for pin in pins if pin["use"] not in SUPPLY_USES]
    if not signals:
        raise DefError(f"{path}: no signal pins")
    layout = {
        "path": path,
        "design": header["design"],
        "units": header["units"],
        "die": die,
        "rows": [],
        "supplies": [],
    }
    for pin in signals:
        for shapes in placed_shapes(pin, path):
            layout["rows"].append(edge_row(pin["name"], shapes, die, layout["units"], path))
    for pin in pins:
        if pin["use"] in SUPPLY_USES:
            layout["supplies"].append((pin["name"], placed_shapes(pin, path)))
    return layout


# ----------------------------------------------------------------------------
# Edges
# ----------------------------------------------------------------------------

def edge_row(name, shapes, die, units, path):
    """(edge, offset um, layer, name) of one pin port."""
    x0 = min(box[0] for _, box in shapes)
    y0 = min(box[1] for _, box in shapes)
    x1 = max(box[2] for _, box in shapes)
    y1 = max(box[3] for _, box in shapes)
    centre_x = (x0 + x1) / 2
    centre_y = (y0 + y1) / 2
    touching = []
    if x0 <= die[0]:
        touching.append((centre_x - die[0], "west", centre_y - die[1]))
    if x1 >= die[2]:
        touching.append((die[2] - centre_x, "east", centre_y - die[1]))
    if y0 <= die[1]:
        touching.append((centre_y - die[1], "south", centre_x - die[0]))
    if y1 >= die[3]:
        touching.append((die[3] - centre_y, "north", centre_x - die[0]))
    if not touching:
        raise DefError(f"{path}: pin {name} at ({centre_x / units:.3f}, {centre_y / units:.3f}) um "
                       f"lies on no edge of the die")
    _, edge, offset = min(touching)
    layers = "/".join(sorted({layer for layer, _ in shapes}))
    return edge, offset / units, layers, name


def supply_lines(name, ports, die, units):
    """Sentences on one supply net's pin shapes, layer by layer."""
    by_layer = {}
    for shapes in ports:
        for layer, box in shapes:
            by_layer.setdefault(layer, []).append(box)
    width = die[2] - die[0]
    height = die[3] - die[1]
    lines = []
    for layer in sorted(by_layer):
        boxes = by_layer[layer]
        horizontal = sorted({(b[1] + b[3]) / 2 for b in boxes if b[2] - b[0] >= width / 2})
        vertical = sorted({(b[0] + b[2]) / 2 for b in boxes if b[3] - b[1] >= height / 2})
        for centres, sense, axis, origin in ((horizontal, "horizontal", "y", die[1]),
                                             (vertical, "vertical", "x", die[0])):
            if not centres:
                continue
            steps = sorted({round((b - a) / units, 3) for a, b in zip(centres, centres[1:])})
            pitch = f", pitch {steps[0]:.3f} um" if len(steps) == 1 else ""
            lines.append(f"{name} has {len(centres)} {sense} straps on {layer} at {axis} = "
                         f"{(centres[0] - origin) / units:.3f} to {(centres[-1] - origin) / units:.3f} um{pitch}.")
        if not horizontal and not vertical:
            sizes = sorted({(round((b[2] - b[0]) / units, 3), round((b[3] - b[1]) / units, 3)) for b in boxes})
            size = " or ".join(f"{w:.3f} x {h:.3f} um" for w, h in sizes[:3])
            shapes = "one pin shape" if len(boxes) == 1 else f"{len(boxes)} pin shapes"
            lines.append(f"{name} has {shapes} on {layer} of {size}.")
    return lines


# ----------------------------------------------------------------------------
# Writing
# ----------------------------------------------------------------------------

def table(header, rows):
    widths = [max(len(header[i]), *(len(row[i]) for row in rows)) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def heading(text, mark, over=False):
    rule = mark * len(text)
    return ([rule] if over else []) + [text, rule, ""]


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 24), b""):
            hasher.update(block)
    return hasher.hexdigest()


def document(layouts, run):
    out = [f".. Generated by scripts/pin_order.py from the final DEFs of run {run}. Do not edit.", ""]
    out += heading("Frame-Store Splicer Pin Order", "=", over=True)
    out += [
        f"This document gives every signal pin of the top and of both partitions in",
        f"order along each edge of the level's die, as placed in the final DEF of",
        f"each level of run {run}. It was generated by ``scripts/pin_order.py`` from",
        f"those DEFs. Offsets run from the die's south-west corner to the centre of",
        f"the pin shape, from south to north on the west and east edges and from",
        f"west to east on the north and south edges. A partition's offsets are those",
        f"of its own die, as its abstract gives them.",
        "",
    ]

    out += heading("1. Levels", "=")
    out += ["The dies and the signal pins on each edge are given in the following", "table.", ""]
    rows = []
    for layout in layouts:
        die = layout["die"]
        units = layout["units"]
        counts = {edge: sum(1 for row in layout["rows"] if row[0] == edge) for edge, _ in EDGES}
        rows.append([layout["design"],
                     f"{(die[2] - die[0]) / units:.3f} x {(die[3] - die[1]) / units:.3f}",
                     *(str(counts[edge]) for edge, _ in EDGES),
                     str(len(layout["rows"]))])
    out += table(["Level", "Die (um)", "West", "North", "East", "South", "All"], rows)
    out += ["", "The DEFs read are given in the following table with their SHA-256", "digests.", ""]
    out += table(["Level", "DEF", "SHA-256"],
                 [[layout["design"], f"``{layout['path']}``", layout["digest"]] for layout in layouts])
    out.append("")

    for number, layout in enumerate(layouts, 2):
        design = layout["design"]
        out += heading(f"{number}. {TITLES.get(design, design)}", "=")
        section = 1
        for edge, sense in EDGES:
            rows = sorted((row for row in layout["rows"] if row[0] == edge), key=lambda row: (row[1], row[3]))
            if not rows:
                continue
            out += heading(f"{number}.{section} {edge.capitalize()} edge", "-")
            if len(rows) == 1:
                sentence = f"The one pin of the {edge} edge of the {design} is given in the following table."
            else:
                sentence = (f"The {len(rows)} pins of the {edge} edge of the {design} are given in the "
                            f"following table, {sense}.")
            out += textwrap.wrap(sentence, 78) + [""]
            out += table(["Pin", "Edge", "Offset (um)", "Layer"],
                         [[f"``{name}``", edge, f"{offset:.3f}", layer] for edge, offset, layer, name in rows])
            out.append("")
            section += 1
        if layout["supplies"]:
            out += heading(f"{number}.{section} Supply pins", "-")
            sentences = []
            for name, ports in layout["supplies"]:
                sentences += supply_lines(name, ports, layout["die"], layout["units"])
            out += textwrap.wrap(" ".join(sentences), 78) + [""]
    while out and out[-1] == "":
        out.pop()
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser(description="pin order tables from the final DEFs")
    parser.add_argument("defs", nargs="*", type=pathlib.Path,
                        help="DEF files, by default BUILD/LEVEL/final.def of the three levels")
    parser.add_argument("--build", type=pathlib.Path, default=pathlib.Path("build"))
    parser.add_argument("--run", required=True, help="name of the run that made the layouts")
    parser.add_argument("-o", "--output", type=pathlib.Path, default=pathlib.Path("doc/pin_order.rst"))
    arguments = parser.parse_args()

    paths = arguments.defs or [arguments.build / level / "final.def" for level in LEVELS]
    try:
        layouts = []
        for path in paths:
            layout = read_def(path)
            layout["digest"] = digest(path)
            layouts.append(layout)
    except DefError as error:
        print(f"pin_order: {error}", file=sys.stderr)
        return 1
    except (ValueError, IndexError) as error:
        print(f"pin_order: unread DEF header or pin: {error}", file=sys.stderr)
        return 1

    text = document(layouts, arguments.run)
    temporary = arguments.output.with_name(arguments.output.name + ".part")
    temporary.write_text(text)
    os.replace(temporary, arguments.output)
    for layout in layouts:
        print(f"pin_order: {layout['design']}: {len(layout['rows'])} signal pins from {layout['path']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
