#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : floorplan and scan targets of a placed level
# ============================================================================
"""Hold a placed DEF and the level's flow settings to the floorplan and scan targets.

Rules: utilization, macro keep-outs and channels, pin sides, macro orientation,
scan chain count and length, and routing layers. Each failing item is named
floorplan/LEVEL/RULE and may stand in the pending list under that key.
"""

import argparse
import fnmatch
import os
import re
import subprocess
import sys
from collections import defaultdict

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
UTILIZATION = {"decoder": 0.64, "encoder": 0.62}
UTILIZATION_GROWTH = 0.12
CHANNEL_MAX_UM = 12.0
CHAIN_MAX = 2000
TOP_LAYER = {"decoder": "M6", "encoder": "M6", "splicer": "M7"}
TOP_SUPPLY_LAYER = {"decoder": "M6", "encoder": "M6", "splicer": "M9"}
LEGAL_ORIENTATIONS = {"N", "S", "FN", "FS"}

# Port groups by die edge, as the floorplan places them
PIN_SIDES = {
    "splicer": [("vin*", "W"), ("vout*", "E"), ("s_axi_*", "N"), ("axi_phase", "N"),
                ("clk", "S"), ("core_rst_n", "S"), ("axi_rst_n", "S"), ("scan_*", "S"), ("test_mode", "S")],
    "encoder": [("vin*", "W"), ("wr_valid", "E"), ("wr_desc", "E"), ("wr_bank", "E"), ("wr_addr", "E"), ("wr_data", "E")],
    "decoder": [("rd_*", "W"), ("vout_*", "E")],
}

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
PASS_THROUGH = re.compile(r"^(BUF|INV|CKINV|HB\d)")
LOCKUP = re.compile(r"^(DLL|DHL)")
SCAN_FLOP = re.compile(r"^SDF")
FLOP = re.compile(r"^(DFF|ASYNC|SDF)")
MIRROR = {"N": {}, "S": {"W": "E", "E": "W", "N": "S", "S": "N"}, "FN": {"W": "E", "E": "W"}, "FS": {"N": "S", "S": "N"}}


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def read_settings(path):
    """Variables of a Tcl settings file, read by tclsh."""
    script = (
        "interp create reader\n"
        "reader eval [list source [lindex $argv 0]]\n"
        "foreach name [lsort [reader eval {info vars}]] {\n"
        "  if {[reader eval [list array exists $name]]} continue\n"
        "  puts \"$name\\t[string map {\\n { }} [reader eval [list set $name]]]\"\n"
        "}\n")
    result = subprocess.run(["tclsh", "/dev/stdin", path], input=script, capture_output=True, text=True)
    if result.returncode:
        raise SystemExit(f"{path}: {result.stderr.strip()}")
    return dict(line.split("\t", 1) for line in result.stdout.splitlines() if "\t" in line)


def read_lefs(paths):
    """{macro: {size, class, pins: {pin: (layer, box)}}} with sizes in um."""
    macros = {}
    for path in paths:
        with open(path, errors="replace") as stream:
            text = stream.read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", body, re.M | re.S):
                port = re.search(r"LAYER\s+(\S+)\s*;\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin_body)
                if port:
                    pins[pin] = (port[1], tuple(float(value) for value in port.group(2, 3, 4, 5)))
            macros.setdefault(name, {
                "size": (float(size[1]), float(size[2])) if size else (0.0, 0.0),
                "class": kind[1] if kind else "",
                "pins": pins,
            })
    return macros


def statements(text, section):
    match = re.search(rf"^{section}\s+\d+\s*;(.*?)^END\s+{section}", text, re.M | re.S)
    if not match:
        return []
    return [part.split() for part in re.split(r";\s*(?=-|\Z)", match[1]) if part.strip().startswith("-")]


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    if not os.path.isfile(path):
        raise SystemExit(f"no placed layout at {path}")
    with open(path, errors="replace") as stream:
        text = stream.read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)[1])
    die = [float(value) / units for value in re.findall(r"-?\d+", re.search(r"DIEAREA(.*?);", text, re.S)[1])]
    rows = [(float(x) / units, float(y) / units, int(count_x), float(step_x) / units)
            for x, y, count_x, step_x in re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+\d+\s+STEP\s+(\d+)", text, re.M)]
    row_height = None
    ys = sorted({row[1] for row in rows})
    if len(ys) > 1:
        row_height = min(b - a for a, b in zip(ys, ys[1:]))

    components = {}
    for words in statements(text, "COMPONENTS"):
        name, master = unescape(words[1]), words[2]
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                place = (float(words[index + 2]) / units, float(words[index + 3]) / units, words[index + 5])
        components[name] = (master, place)

    pins = {}
    for words in statements(text, "PINS"):
        name = unescape(words[1])
        layers, boxes, place = [], [], None
        for index, word in enumerate(words):
            if word == "LAYER":
                layers.append(words[index + 1])
                numbers = [w for w in words[index + 2:index + 12] if re.fullmatch(r"-?\d+", w)][:4]
                boxes.append(tuple(float(value) / units for value in numbers))
            if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                place = (float(words[index + 2]) / units, float(words[index + 3]) / units)
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        pins[name] = {"layers": layers, "place": place, "supply": use in ("POWER", "GROUND")}

    nets = {}
    routed_layers = set()
    for words in statements(text, "NETS"):
        name = unescape(words[1])
        connections = []
        index = 2
        while index + 3 < len(words) and words[index] == "(":
            connections.append((unescape(words[index + 1]), unescape(words[index + 2])))
            index += 4
        nets[name] = connections
        for at, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED") and at + 1 < len(words):
                routed_layers.add(words[at + 1])
    supply_layers = set()
    for words in statements(text, "SPECIALNETS"):
        for at, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "SHIELD") and at + 1 < len(words):
                supply_layers.add(words[at + 1])
    return {"die": die, "rows": rows, "row_height": row_height, "components": components, "pins": pins,
            "nets": nets, "routed_layers": routed_layers, "supply_layers": supply_layers}


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
def box_of(place, size):
    x, y, orientation = place
    width, height = size
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def core_box(layout):
    rows = layout["rows"]
    if not rows:
        return None
    height = layout["row_height"] or 0.0
    return (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] * r[3] for r in rows), max(r[1] for r in rows) + height)


def side_of_point(x, y, box):
    distances = {"W": x - box[0], "E": box[2] - x, "S": y - box[1], "N": box[3] - y}
    return min(distances, key=distances.get)


def pin_side_of_macro(master):
    """The edge of a macro, in its own frame, that holds most of its signal pins."""
    width, height = master["size"]
    votes = defaultdict(int)
    for layer, (x0, y0, x1, y1) in master["pins"].values():
        votes[side_of_point((x0 + x1) / 2, (y0 + y1) / 2, (0.0, 0.0, width, height))] += 1
    return max(votes, key=votes.get) if votes else None


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name or "")
    return int(match[1]) if match else 0


def top_of_range(text):
    """M6 for 'M2-M6'."""
    names = re.findall(r"M\d+", text or "")
    return max(names, key=layer_number) if names else None


# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------
class Findings:
    def __init__(self, level):
        self.level = level
        self.items = []

    def item(self, rule, passed, text):
        self.items.append((f"floorplan/{self.level}/{rule}", passed, text))


def check_utilization(level, layout, lefs, settings, findings):
    if len(layout["die"]) != 4:
        findings.item("outline", False, f"the die is not a rectangle ({len(layout['die']) // 2} points)")
    core = core_box(layout)
    if core is None:
        findings.item("utilization", False, "the DEF has no rows")
        return
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    missing = set()
    for master, place in layout["components"].values():
        if PHYSICAL.match(master):
            continue
        if master not in lefs:
            missing.add(master)
            continue
        width, height = lefs[master]["size"]
        used += width * height
    if missing:
        findings.item("lef", False, f"no LEF for {len(missing)} masters, such as {sorted(missing)[0]}")
    measured = used / core_area
    target = UTILIZATION.get(level)
    if target is None:
        findings.item("utilization", True, f"{100 * measured:.1f}% of the core (no target at this level)")
        return
    setting = float(settings.get("core_utilization", "nan"))
    findings.item("utilization/setting", abs(setting - target) < 1e-6,
                  f"core_utilization is {setting:g}, the target {target:g}")
    findings.item("utilization/placed", target - 0.01 <= measured <= target + UTILIZATION_GROWTH,
                  f"{100 * measured:.1f}% of the core is used, for a start of {100 * target:.0f}% "
                  f"and at most {100 * (target + UTILIZATION_GROWTH):.0f}% once placed")


def check_keepouts(level, layout, lefs, settings, findings):
    halo = float(settings.get("macro_halo", "0"))
    macros, cells = [], []
    for name, (master, place) in layout["components"].items():
        if place is None or master not in lefs:
            continue
        box = box_of(place, lefs[master]["size"])
        (macros if lefs[master]["class"].startswith("BLOCK") else cells).append((name, master, box))
    intrusions = []
    for name, master, box in macros:
        keepout = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
        for cell, cell_master, cell_box in cells:
            if PHYSICAL.match(cell_master):
                continue
            if cell_box[0] < keepout[2] and cell_box[2] > keepout[0] and cell_box[1] < keepout[3] and cell_box[3] > keepout[1]:
                intrusions.append(f"{cell} in the keep-out of {name}")
    findings.item("keepout", not intrusions and halo > 0,
                  f"{len(intrusions)} cells inside a {halo:g} um macro keep-out" + (f", such as {intrusions[0]}" if intrusions else "")
                  if halo > 0 else "macro_halo is not set")

    if level == "splicer":
        wide = []
        decoders = sorted((box[1], box, name) for name, master, box in macros if master == "decoder")
        for (_, low, low_name), (_, high, high_name) in zip(decoders, decoders[1:]):
            gap = high[1] - low[3]
            if gap > CHANNEL_MAX_UM or gap < 0:
                wide.append(f"{low_name} to {high_name}: {gap:.1f} um")
        order = [name for _, _, name in decoders]
        findings.item("channels", not wide and len(decoders) == 4,
                      f"{len(decoders)} decoders; channels over {CHANNEL_MAX_UM:g} um: {', '.join(wide) or 'none'}")
        findings.item("decoder_order", order == sorted(order), f"decoders from south to north: {', '.join(order)}")


def check_pin_sides(level, layout, lefs, findings):
    die = layout["die"]
    box = (min(die[0::2]), min(die[1::2]), max(die[0::2]), max(die[1::2]))
    wrong, unplaced = [], []
    for name, pin in layout["pins"].items():
        if pin["supply"]:
            continue
        if pin["place"] is None:
            unplaced.append(name)
            continue
        base = name.split("[")[0]
        wanted = next((side for pattern, side in PIN_SIDES.get(level, []) if fnmatch.fnmatchcase(base, pattern)), None)
        side = side_of_point(*pin["place"], box)
        if wanted and side != wanted:
            wrong.append(f"{name} on {side}, not {wanted}")
    findings.item("pins/placed", not unplaced, f"{len(unplaced)} ports without a place" + (f", such as {unplaced[0]}" if unplaced else ""))
    findings.item("pins/sides", not wrong, f"{len(wrong)} ports on the wrong edge" + (f", such as {wrong[0]}" if wrong else ""))

    # Partition ports as the top places each copy
    if level == "splicer":
        turned = []
        for name, (master, place) in layout["components"].items():
            if master not in ("encoder", "decoder") or place is None or master not in lefs:
                continue
            width, height = lefs[master]["size"]
            for pin, (layer, (x0, y0, x1, y1)) in lefs[master]["pins"].items():
                wanted = next((side for pattern, side in PIN_SIDES[master] if fnmatch.fnmatchcase(pin.split("[")[0], pattern)), None)
                own = side_of_point((x0 + x1) / 2, (y0 + y1) / 2, (0.0, 0.0, width, height))
                side = MIRROR.get(place[2], {}).get(own, own)
                if wanted and side != wanted:
                    turned.append(f"{name}/{pin} faces {side}")
        findings.item("pins/partitions", not turned, f"{len(turned)} partition ports face the wrong way" + (f", such as {turned[0]}" if turned else ""))


def check_macros(level, layout, lefs, settings, findings):
    halo = float(settings.get("macro_halo", "0"))
    core = core_box(layout) or (0, 0, 0, 0)
    rotated, blocked, pairs = [], [], []
    payload = []
    for name, (master, place) in layout["components"].items():
        if master not in lefs or not lefs[master]["class"].startswith("BLOCK") or place is None:
            continue
        orientation = place[2]
        if orientation not in LEGAL_ORIENTATIONS:
            rotated.append(f"{name} ({orientation})")
            continue
        if master in ("encoder", "decoder"):
            continue
        own = pin_side_of_macro(lefs[master])
        side = MIRROR[orientation].get(own, own)
        box = box_of(place, lefs[master]["size"])
        room = {"W": box[0] - core[0], "E": core[2] - box[2], "S": box[1] - core[1], "N": core[3] - box[3]}[side]
        if room <= halo:
            blocked.append(f"{name} pins face the core edge {side} ({room:.1f} um)")
        if master == "fakeram7_256x256":
            payload.append((round(box[1], 2), box[0], name, side))
    findings.item("macros/orientation", not rotated, f"{len(rotated)} macros turned by 90 degrees" + (f": {rotated[0]}" if rotated else ""))
    findings.item("macros/pins", not blocked, f"{len(blocked)} macros with their pins against the core edge" + (f": {blocked[0]}" if blocked else ""))

    # Payload macros stand in mirrored pairs whose pins face a shared channel
    if level == "splicer":
        by_row = defaultdict(list)
        for y, x, name, side in payload:
            by_row[y].append((x, name, side))
        for y, row in sorted(by_row.items()):
            row.sort()
            for (x0, left, left_side), (x1, right, right_side) in zip(row[0::2], row[1::2]):
                if (left_side, right_side) != ("E", "W"):
                    pairs.append(f"{left} and {right}")
            if len(row) % 2:
                pairs.append(f"{row[-1][1]} has no partner")
        findings.item("macros/pairs", not pairs and bool(payload), f"{len(payload)} payload macros; pairs not facing: {', '.join(pairs[:3]) or 'none'}")


def check_layers(level, layout, settings, findings):
    top = TOP_LAYER[level]
    signal = top_of_range(settings.get("signal_layers"))
    clock = top_of_range(settings.get("clock_layers"))
    findings.item("layers/signal", signal == top, f"signal_layers end at {signal}, the target {top}")
    findings.item("layers/clock", clock is not None and layer_number(clock) <= layer_number(top), f"clock_layers end at {clock}")
    pin_layers = {layer for pin in layout["pins"].values() if not pin["supply"] for layer in pin["layers"]}
    supply_pins = {layer for pin in layout["pins"].values() if pin["supply"] for layer in pin["layers"]}
    above = sorted(layer for layer in pin_layers | layout["routed_layers"] if layer_number(layer) > layer_number(top))
    findings.item("layers/pins", not above, f"ports and wires above {top}: {', '.join(above) or 'none'}")
    supply_top = TOP_SUPPLY_LAYER[level]
    straps = re.findall(r"\b(M\d+)\b", settings.get("power_straps", ""))
    high = sorted({layer for layer in straps + sorted(layout["supply_layers"] | supply_pins) if layer_number(layer) > layer_number(supply_top)})
    findings.item("layers/supply", not high, f"power straps above {supply_top}: {', '.join(high) or 'none'}")


def check_scan(level, layout, lefs, settings, findings):
    components = layout["components"]
    loads = defaultdict(list)
    drivers = {}
    for net, connections in layout["nets"].items():
        for instance, pin in connections:
            loads[net].append((instance, pin))
            drivers[(instance, pin)] = net

    def output_net(instance, pins):
        for pin in pins:
            if (instance, pin) in drivers:
                return drivers[(instance, pin)]
        return None

    def follow(net, seen):
        """Ends reached from a net: scan inputs, ports and partition pins, through buffers and lockups."""
        ends = []
        for instance, pin in loads.get(net, []):
            master = components.get(instance, ("", None))[0] if instance != "PIN" else ""
            if instance == "PIN":
                if pin.startswith("scan_out"):
                    ends.append(("port", pin))
            elif SCAN_FLOP.match(master) and pin == "SI":
                ends.append(("flop", instance))
            elif master in ("encoder", "decoder") and pin.startswith("scan_in"):
                ends.append(("block", f"{instance}/{pin}"))
            elif (PASS_THROUGH.match(master) and pin == "A") or (LOCKUP.match(master) and pin == "D"):
                following = output_net(instance, ("Y", "Q"))
                if following and following not in seen:
                    seen.add(following)
                    ends += follow(following, seen)
        return ends

    chains, faults = [], []
    on_chain = set()
    through = defaultdict(list)
    scan_ins = sorted((name for name in layout["pins"] if name.startswith("scan_in")), key=lambda n: int(re.search(r"\d+", n)[0]))
    for port in scan_ins:
        net = drivers.get(("PIN", port))
        length, ended = 0, None
        seen = {net}
        while net is not None:
            ends = follow(net, seen)
            if len(ends) != 1:
                if ends:
                    faults.append(f"{port}: {len(ends)} scan ends after {length} flops")
                break
            kind, what = ends[0]
            if kind in ("port", "block"):
                ended = what
                break
            if what in on_chain:
                faults.append(f"{port} meets {what} twice")
                break
            on_chain.add(what)
            length += 1
            net = output_net(what, ("QN", "Q"))
        if ended and "/" in ended:
            instance, pin = ended.split("/")
            through[instance].append((int(re.search(r"\d+", port)[0]), int(re.search(r"\d+", pin)[0])))
        else:
            chains.append((port, length, ended))

    # A partition's chains take one contiguous range of the top's scan bus, in order
    for instance, pairs in sorted(through.items()):
        offsets = {port - pin for port, pin in pairs}
        pins = sorted(pin for _, pin in pairs)
        if len(offsets) != 1 or pins != list(range(len(pins))):
            faults.append(f"{instance} takes scan_in bits {sorted(port for port, _ in pairs)} out of order")
            continue
        offset = offsets.pop()
        for pin in pins:
            ends = follow(drivers.get((instance, f"scan_out[{pin}]")), set())
            if ends != [("port", f"scan_out[{pin + offset}]")]:
                faults.append(f"{instance}/scan_out[{pin}] does not reach scan_out[{pin + offset}]")

    flops = [name for name, (master, _) in components.items() if SCAN_FLOP.match(master)]
    # Flip-flops that the settings keep out of the chains, with their reason
    # there, may stay plain.
    excluded = set(unescape(name) for name in settings.get("scan_exclude", "").split())
    plain = [name for name, (master, _) in components.items() if FLOP.match(master) and not SCAN_FLOP.match(master)
             and not master.startswith("DFFASRHQN") and unescape(name) not in excluded]
    stitched = [chain for chain in chains if chain[1] > 0]
    longest = max((chain[1] for chain in chains), default=0)
    wanted = int(settings.get("scan_chains", "0"))
    limit = min(int(settings.get("scan_chain_max", CHAIN_MAX)), CHAIN_MAX)
    open_ends = [port for port, length, end in stitched if not (end or "").startswith("scan_out")]
    findings.item("scan/count", len(stitched) == len(chains) == wanted and wanted * limit >= len(on_chain),
                  f"{len(stitched)} of {len(chains)} own scan inputs stitched, {wanted} chains set")
    findings.item("scan/length", 0 < longest <= limit, f"longest chain {longest} flops, limit {limit}")
    findings.item("scan/flops", len(on_chain) == len(flops) and not plain,
                  f"{len(on_chain)} of {len(flops)} scan flops on a chain; {len(plain)} plain flops" + (f", such as {plain[0]}" if plain else ""))
    findings.item("scan/ends", not faults and not open_ends,
                  "; ".join((faults + [f"{port} ends nowhere" for port in open_ends])[:3]) or "every chain ends at its scan_out")


# ----------------------------------------------------------------------------
# Pending list
# ----------------------------------------------------------------------------
def pending_rows(path):
    rows = {}
    if not path:
        return rows
    try:
        text = open(path).read()
    except FileNotFoundError:
        return rows
    for line in text.splitlines():
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        key, _, reason = line.strip().partition(" ")
        if key.startswith("floorplan/"):
            rows[key] = reason.strip()
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(TOP_LAYER))
    parser.add_argument("def_file", help="the placed layout")
    parser.add_argument("--settings", required=True, help="the level's flow settings (Tcl)")
    parser.add_argument("--lef", nargs="+", default=[], help="technology, cell, macro and partition LEF files")
    parser.add_argument("--pending", help="the pending list")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    lefs = read_lefs(arguments.lef)
    layout = read_def(arguments.def_file)
    findings = Findings(arguments.level)
    check_utilization(arguments.level, layout, lefs, settings, findings)
    check_keepouts(arguments.level, layout, lefs, settings, findings)
    check_pin_sides(arguments.level, layout, lefs, findings)
    check_macros(arguments.level, layout, lefs, settings, findings)
    check_scan(arguments.level, layout, lefs, settings, findings)
    check_layers(arguments.level, layout, settings, findings)

    rows = pending_rows(arguments.pending)
    failed, listed = 0, 0
    for key, passed, text in findings.items:
        row = next((pattern for pattern in rows if fnmatch.fnmatchcase(key, pattern)), None)
        if passed:
            verdict = "PASS"
        elif row and len(rows[row].split()) >= 3:
            verdict, listed = "OPEN", listed + 1
        else:
            verdict, failed = "FAIL", failed + 1
        print(f"{verdict:<5} {key:<40} {text}")
    mine = [row for row in rows if row.startswith(f"floorplan/{arguments.level}/")]
    idle = [row for row in mine if not any(fnmatch.fnmatchcase(key, row) and not passed for key, passed, _ in findings.items)]
    for row in idle:
        print(f"FAIL  {row:<40} the pending row covers nothing that fails; remove it")
    failed += len(idle)
    verdict = "FAIL" if failed else "OPEN" if listed else "PASS"
    print(f"FLOORPLAN {verdict} {arguments.level}: {len(findings.items) - failed - listed} passed, {listed} open, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
