#!/usr/bin/env python3
# ============================================================================
# pins.py : pin order and places of each level
# ============================================================================

import argparse
import re
import sys

# Least gap between pins on one layer of an edge, in microns (three M4 or M5
# tracks).  Neighbouring pins alternate between the layers given for an edge.
PIN_GAP = 0.144

# Pins keep this far from the edges of a supply strap
STRAP_CLEARANCE = 0.100

# Pins keep this far from the die's corners
CORNER_SPACE = 2.16

# Edges in pin order, south to north on west and east, west to east on north
# and south.  A group is a list of port name expressions, each taken in bit
# order, and the groups of an edge share the span between two fractions.
PARTITION_EDGES = {
    "decoder": {
        "west": (0.0, 1.0, [
            ["test_mode", "scan_en", "rst_n"],
            ["rd_req_.*"],
            ["clk"],
            ["rd_ret_valid", "rd_ret_data.*"],
            ["sts_.*"],
            ["cfg_.*"],
        ]),
        "east": (0.2, 0.8, [
            ["vout_ready", "vout_valid", "vout_sof", "vout_data.*"],
        ]),
    },
    "encoder": {
        "west": (0.0, 1.0, [
            ["vin0_.*"],
            ["vin1_.*"],
            ["vin2_.*"],
            ["vin3_.*"],
        ]),
        "east": (0.1, 0.9, [
            ["wr_valid", "wr_desc", "wr_bank.*", "wr_addr.*", "wr_data.*"],
        ]),
        "north": (0.1, 0.9, [
            ["cfg_.*"],
            ["sts_.*"],
            ["wr_row_.*"],
        ]),
        "south": (0.0, 1.0, [
            ["test_mode", "scan_en", "rst_n"],
        ]),
    },
}

# Pins at a share of their edge, among the scan pairs.  The encoder's clock
# enters at the middle of its edge, which cut its tree's latency, and with it
# what the derates take from the port budgets.
CENTRED_PINS = {"encoder": [("clk", 0.5)]}

# Each scan chain runs through a strip of the partition that starts at its
# own scan_in and scan_out pins, so the pairs are spread over one edge in
# chain order, scan_in[k] a quarter and scan_out[k] three quarters of the way
# across the k-th of equal shares of the edge.
SCAN_EDGE = {"decoder": "west", "encoder": "south"}

# Die edges of the top's ports that feed partition pins
TOP_EDGES = [(r"vin\d_.*", "west"), (r"vout\d_.*", "east"), (r"scan_.*", "south")]


def bit_key(name):
    """Sort key that keeps bus bits in ascending order."""
    match = re.match(r"(.*)\[(\d+)\]$", name)
    if match:
        return (match.group(1), int(match.group(2)))
    return (name, -1)


def read_plan(path):
    """Reads the die, ports, blocks and regions that the floorplan wrote."""
    plan = {"ports": [], "links": {}, "blocks": {}, "regions": {}}
    with open(path) as plan_file:
        for line in plan_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "die":
                plan["die"] = (float(words[1]), float(words[2]))
            elif words[0] == "port":
                plan["ports"].append(words[1])
                if len(words) == 4:
                    plan["links"][words[1]] = (words[2], words[3])
            elif words[0] == "block":
                instance, master, x, y = words[1], words[2], float(words[3]), float(words[4])
                plan["blocks"][instance] = (master, x, y)
            elif words[0] == "region":
                plan["regions"][words[1]] = tuple(float(w) for w in words[2:6])
    return plan


def read_lef_pins(path):
    """Size of a block and the layer, centre and edge of the first shape of each pin."""
    pins = {}
    size = None
    name = None
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE" and size is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                name = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and name and name not in pins:
                x1, y1, x2, y2 = (float(w) for w in words[1:5])
                pins[name] = (layer, (x1 + x2) / 2, (y1 + y2) / 2)
    edged = {}
    for name, (layer, x, y) in pins.items():
        distances = {"west": x, "east": size[0] - x, "south": y, "north": size[1] - y}
        edged[name] = (layer, x, y, min(distances, key=distances.get))
    return edged


def take(ports, patterns, used):
    """Ports that match the patterns, in pattern order and then bit order."""
    group = []
    for pattern in patterns:
        matched = [p for p in ports if p not in used and re.fullmatch(pattern, p)]
        matched.sort(key=bit_key)
        used.update(matched)
        group.extend(matched)
    return group


def slots_of(groups):
    """Pins of the groups in order, with one empty slot between groups."""
    slots = []
    for index, group in enumerate(groups):
        if index and group:
            slots.append(None)
        slots.extend(group)
    return slots


def scan_pairs(ports, used):
    """scan_in and scan_out of each chain, with their shares of the edge."""
    chains = sorted({int(match.group(1)) for match in
                     (re.fullmatch(r"scan_(?:in|out)\[(\d+)\]", port) for port in ports) if match})
    pins = []
    for index, chain in enumerate(chains):
        for name, share in ((f"scan_in[{chain}]", 0.25), (f"scan_out[{chain}]", 0.75)):
            if name in ports and name not in used:
                pins.append((name, (index + share) / len(chains)))
                used.add(name)
    return pins


def interleave(slots, pins):
    """Slots with each (name, share) pin put in at its share of the span."""
    slots = list(slots)
    total = len(slots) + len(pins)
    for name, share in sorted(pins, key=lambda pin: pin[1]):
        slots.insert(min(int(share * total), len(slots)), name)
    return slots


def spread(slots, start, end, layers=1):
    """Even places along one span, for the named slots."""
    if not slots:
        return []
    step = (end - start) / len(slots)
    if step * layers < PIN_GAP:
        sys.exit(f"pins.py: {len(slots)} pins do not fit in {end - start:.1f} um")
    return [(name, start + (i + 0.5) * step) for i, name in enumerate(slots) if name]


def edge_place(edge, offset, die):
    """Location of a pin on an edge, offset along it."""
    width, height = die
    return {
        "west": (0.0, offset),
        "east": (width, offset),
        "south": (offset, 0.0),
        "north": (offset, height),
    }[edge]


def partition_pins(level, plan, layer_counts):
    """Pins of a partition, grouped by interface and spread over their edges."""
    die = plan["die"]
    used = set()
    placed = []
    scan = scan_pairs(plan["ports"], used)
    for edge, (first, last, patterns) in PARTITION_EDGES[level].items():
        length = die[1] if edge in ("west", "east") else die[0]
        start = CORNER_SPACE + first * (length - 2 * CORNER_SPACE)
        end = CORNER_SPACE + last * (length - 2 * CORNER_SPACE)
        slots = slots_of([take(plan["ports"], group, used) for group in patterns])
        if edge == SCAN_EDGE[level]:
            centred = [(name, share) for name, share in CENTRED_PINS.get(level, [])
                       if name in plan["ports"] and name not in used]
            used.update(name for name, _ in centred)
            slots = interleave(slots, scan + centred)
        for name, offset in spread(slots, start, end, layer_counts[edge]):
            placed.append((name, edge, edge_place(edge, offset, die), None))
    return placed, used


def top_pins(plan, lef_dir):
    """Pins of the top: stream ports face the partition pins that they feed."""
    die = plan["die"]
    used = set()
    placed = []
    masters = {master for master, _, _ in plan["blocks"].values()}
    block_pins = {master: read_lef_pins(f"{lef_dir}/{master}/{master}.lef") for master in masters}

    # Ports straight across from the partition pins that they feed, where
    # those face the port's own die edge
    for port, (instance, pin) in sorted(plan["links"].items()):
        master, x, y = plan["blocks"][instance]
        layer, pin_x, pin_y, pin_edge = block_pins[master][pin]
        wanted = next((edge for pattern, edge in TOP_EDGES if re.fullmatch(pattern, port)), None)
        if pin_edge != wanted:
            continue
        offset = y + pin_y if wanted in ("west", "east") else x + pin_x
        placed.append((port, wanted, edge_place(wanted, offset, die), layer))
        used.add(port)

    # Register port over the register block
    x1, _, x2, _ = plan["regions"]["registers"]
    groups = [take(plan["ports"], ["s_axi_aw.*", "s_axi_w.*", "s_axi_b.*"], used),
              take(plan["ports"], ["axi_phase"], used),
              take(plan["ports"], ["s_axi_ar.*", "s_axi_r.*"], used)]
    for name, offset in spread(slots_of(groups), x1, x2):
        placed.append((name, "north", edge_place("north", offset, die), None))

    # Scan ranges of the decoders under the spine, which leads up to their
    # west edges, one decoder after the other
    x1, _, x2, _ = plan["regions"]["spine"]
    groups = []
    for instance in sorted(i for i, (master, _, _) in plan["blocks"].items() if master == "decoder"):
        linked = [p for p, (i, _) in plan["links"].items() if i == instance and p not in used]
        group = sorted(linked, key=lambda p: (not p.startswith("scan_in"), bit_key(plan["links"][p][1])))
        used.update(group)
        groups.append(group)
    for name, offset in spread(slots_of(groups), x1, x2):
        placed.append((name, "south", edge_place("south", offset, die), None))

    # The top's own chains, clock and resets under the store
    x1, _, x2, _ = plan["regions"]["store"]
    groups = [take(plan["ports"], ["scan_en", "test_mode"], used),
              take(plan["ports"], ["core_rst_n", "clk", "axi_rst_n"], used)]
    own = scan_pairs([p for p in plan["ports"] if p not in used], used)
    for name, offset in spread(interleave(slots_of(groups), own), x1, x2):
        placed.append((name, "south", edge_place("south", offset, die), None))
    return placed, used


def strap_keepouts(fields, height):
    """Spans along an edge that a layer's supply straps shut."""
    if not fields:
        return {}
    layer, width, spacing, pitch, first = fields[0], *map(float, fields[1:])
    clearance = width / 2 + STRAP_CLEARANCE
    spans = []
    centre = first
    while centre < height:
        spans.append((centre - clearance, centre + width + spacing + clearance))
        centre += pitch
    return {layer: spans}


def other_layer(edge_layers, layer, placed, index):
    """A layer in place of one whose strap covers the pin; its neighbours on
    the edge must then still lie a pin gap apart."""
    others = [name for name in edge_layers if name != layer]
    if not others:
        sys.exit(f"pins.py: pin {placed[index][0]} lies under a {layer} strap")
    _, edge, (_, y), _ = placed[index]
    for neighbour in (index - 1, index + 1):
        if 0 <= neighbour < len(placed) and placed[neighbour][1] == edge:
            if abs(placed[neighbour][2][1] - y) < PIN_GAP:
                sys.exit(f"pins.py: no room to move pin {placed[index][0]} off the {layer} strap")
    return others[0]


def off_strap(offset, spans, taken):
    """The nearest offset outside the straps' spans, a pin gap from the pins
    already placed on that edge and layer."""
    def free(value):
        return (not any(low < value < high for low, high in spans)
                and all(abs(value - other) >= PIN_GAP for other in taken))
    step = 0.002
    for tries in range(2000):
        for value in (offset + tries * step, offset - tries * step):
            if free(value):
                return value
    return None


def main():
    parser = argparse.ArgumentParser(description="Writes the pin places of one level as Tcl.")
    parser.add_argument("level")
    parser.add_argument("plan", help="die, ports and blocks written by the floorplan")
    parser.add_argument("--lef-dir", default="build", help="folder of the partition abstracts")
    parser.add_argument("--horizontal-layers", default="M4", help="layers of west and east pins")
    parser.add_argument("--vertical-layers", default="M5", help="layers of north and south pins")
    parser.add_argument("--straps", default="",
                        help="supply straps along west and east edges: layer, width, spacing, pitch "
                             "and the centre of the first, in microns")
    parser.add_argument("--vertical-straps", default="",
                        help="supply straps along north and south edges, as --straps")
    args = parser.parse_args()

    plan = read_plan(args.plan)
    layers = {"west": args.horizontal_layers.split(), "east": args.horizontal_layers.split(),
              "north": args.vertical_layers.split(), "south": args.vertical_layers.split()}
    if args.level in PARTITION_EDGES:
        placed, used = partition_pins(args.level, plan, {e: len(l) for e, l in layers.items()})
    else:
        placed, used = top_pins(plan, args.lef_dir)

    left = [p for p in plan["ports"] if p not in used]
    if left:
        sys.exit(f"pins.py: no edge for {' '.join(left[:10])}")

    keepouts = strap_keepouts(args.straps.split(), plan["die"][1])
    vertical_keepouts = strap_keepouts(args.vertical_straps.split(), plan["die"][0])
    taken = {}
    print("# Generated by flow/pins.py from the floorplan; do not edit.")
    for index, (name, edge, (x, y), layer) in enumerate(placed):
        layer = layer or layers[edge][index % len(layers[edge])]
        if edge in ("west", "east") and any(low < y < high for low, high in keepouts.get(layer, [])):
            layer = other_layer(layers[edge], layer, placed, index)
        spans = vertical_keepouts.get(layer, [])
        if edge in ("north", "south") and any(low < x < high for low, high in spans):
            # Pins of the vertical layer step aside, since that edge has no
            # other layer to take.
            moved = off_strap(x, spans, taken.get((edge, layer), []))
            if moved is None:
                sys.exit(f"pins.py: no room to move pin {name} off the {layer} strap")
            x = moved
        taken.setdefault((edge, layer), []).append(x if edge in ("north", "south") else y)
        print(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} -force_to_die_boundary")


if __name__ == "__main__":
    main()
