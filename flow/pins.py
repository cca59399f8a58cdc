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

# Pins keep this far from the die's corners
CORNER_SPACE = 2.16

# Edges in pin order, south to north on west and east, west to east on north
# and south.  A group is a list of port name expressions, each taken in bit
# order, and the groups of an edge share the span between two fractions.
PARTITION_EDGES = {
    "decoder": {
        "west": (0.0, 1.0, [
            ["test_mode", "scan_en", "rst_n", r"scan_in\[.*", r"scan_out\[.*"],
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
        "south": (0.1, 0.9, [
            ["test_mode", "scan_en", "rst_n", r"scan_in\[.*", r"scan_out\[.*"],
            ["clk"],
        ]),
    },
}


def bit_key(name):
    """Sort key that keeps bus bits in ascending order."""
    match = re.match(r"(.*)\[(\d+)\]$", name)
    if match:
        return (match.group(1), int(match.group(2)))
    return (name, -1)


def read_plan(path):
    """Reads the die, ports, blocks and regions that the floorplan wrote."""
    plan = {"ports": [], "blocks": [], "regions": {}}
    with open(path) as plan_file:
        for line in plan_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "die":
                plan["die"] = (float(words[1]), float(words[2]))
            elif words[0] == "port":
                plan["ports"].append(words[1])
            elif words[0] == "block":
                instance, master, x, y = words[1], words[2], float(words[3]), float(words[4])
                plan["blocks"].append((instance, master, x, y))
            elif words[0] == "region":
                plan["regions"][words[1]] = tuple(float(w) for w in words[2:6])
    return plan


def read_lef_pins(path):
    """Layer and centre of the first shape of each pin in a block's LEF."""
    pins = {}
    name = None
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "PIN":
                name = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and name and name not in pins:
                x1, y1, x2, y2 = (float(w) for w in words[1:5])
                pins[name] = (layer, (x1 + x2) / 2, (y1 + y2) / 2)
    return pins


def take(ports, patterns, used):
    """Ports that match the patterns, in pattern order and then bit order."""
    group = []
    for pattern in patterns:
        matched = [p for p in ports if p not in used and re.fullmatch(pattern, p)]
        matched.sort(key=bit_key)
        used.update(matched)
        group.extend(matched)
    return group


def spread(groups, start, end, layers=1):
    """Even places along one span, with one empty slot between groups."""
    slots = []
    for index, group in enumerate(groups):
        if index and group:
            slots.append(None)
        slots.extend(group)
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
    for edge, (first, last, patterns) in PARTITION_EDGES[level].items():
        length = die[1] if edge in ("west", "east") else die[0]
        start = CORNER_SPACE + first * (length - 2 * CORNER_SPACE)
        end = CORNER_SPACE + last * (length - 2 * CORNER_SPACE)
        groups = [take(plan["ports"], group, used) for group in patterns]
        for name, offset in spread(groups, start, end, layer_counts[edge]):
            placed.append((name, edge, edge_place(edge, offset, die), None))
    return placed, used


def top_pins(plan, lef_dir):
    """Pins of the top: stream ports face the partition pins that they feed."""
    die = plan["die"]
    used = set()
    placed = []

    # Streams straight across to the partitions
    for instance, master, x, y in plan["blocks"]:
        block_pins = read_lef_pins(f"{lef_dir}/{master}/{master}.lef")
        if master == "encoder":
            pairs = [(p, p) for p in plan["ports"] if re.match(r"vin\d_", p)]
            edge = "west"
        else:
            number = re.search(r"(\d+)\D*$", instance).group(1)
            prefix = f"vout{number}_"
            pairs = [(p, "vout_" + p[len(prefix):]) for p in plan["ports"] if p.startswith(prefix)]
            edge = "east"
        for port, pin in pairs:
            layer, _, pin_y = block_pins[pin]
            placed.append((port, edge, edge_place(edge, y + pin_y, die), layer))
            used.add(port)

    # Register port over the register block
    x1, _, x2, _ = plan["regions"]["registers"]
    groups = [take(plan["ports"], ["s_axi_aw.*", "s_axi_w.*", "s_axi_b.*"], used),
              take(plan["ports"], ["axi_phase"], used),
              take(plan["ports"], ["s_axi_ar.*", "s_axi_r.*"], used)]
    for name, offset in spread(groups, x1, x2):
        placed.append((name, "north", edge_place("north", offset, die), None))

    # Clock, resets and each level's scan range under that level
    top_bits = r"\[[0-7]\]"
    encoder_bits = r"\[(8|9|1[0-5])\]"
    decoder_bits = r"\[(1[6-9]|[2-4][0-9])\]"
    for region, patterns in (
        ("encoder", [["scan_in" + encoder_bits], ["scan_out" + encoder_bits]]),
        ("store", [["scan_in" + top_bits], ["scan_en", "test_mode"],
                   ["core_rst_n", "clk", "axi_rst_n"], ["scan_out" + top_bits]]),
        ("decoders", [["scan_in" + decoder_bits], ["scan_out" + decoder_bits]]),
    ):
        x1, _, x2, _ = plan["regions"][region]
        groups = [take(plan["ports"], group, used) for group in patterns]
        for name, offset in spread(groups, x1, x2):
            placed.append((name, "south", edge_place("south", offset, die), None))
    return placed, used


def main():
    parser = argparse.ArgumentParser(description="Writes the pin places of one level as Tcl.")
    parser.add_argument("level")
    parser.add_argument("plan", help="die, ports and blocks written by the floorplan")
    parser.add_argument("--lef-dir", default="build", help="folder of the partition abstracts")
    parser.add_argument("--horizontal-layers", default="M4", help="layers of west and east pins")
    parser.add_argument("--vertical-layers", default="M5", help="layers of north and south pins")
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

    print("# Generated by flow/pins.py from the floorplan; do not edit.")
    for index, (name, edge, (x, y), layer) in enumerate(placed):
        layer = layer or layers[edge][index % len(layers[edge])]
        print(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} -force_to_die_boundary")


if __name__ == "__main__":
    main()
