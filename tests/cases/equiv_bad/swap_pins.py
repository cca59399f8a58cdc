#!/usr/bin/env python3
# ============================================================================
# swap_pins.py : netlist copy with two inputs of one gate swapped
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--cell", default="AO21x1_ASAP7_75t_")
parser.add_argument("--pins", nargs=2, default=["A1", "B"])
args = parser.parse_args()

with open(args.netlist) as handle:
    text = handle.read()

instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
connection = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")

# ----------------------------------------------------------------------------
# Register data pins
# ----------------------------------------------------------------------------
register_inputs = set()
for match in instance.finditer(text):
    if re.match(r"S?DFF|SDF", match.group(1)):
        for pin, net in connection.findall(match.group(3)):
            if pin == "D":
                register_inputs.add(net)

# ----------------------------------------------------------------------------
# Gate to edit
# ----------------------------------------------------------------------------
# The gate must drive a register directly and see two different nets on the
# swapped pins, so that the edit cannot vanish into a symmetric or unread cell.
first, second = args.pins
for match in instance.finditer(text):
    if not match.group(1).startswith(args.cell):
        continue
    pins = dict(connection.findall(match.group(3)))
    if pins.get("Y") not in register_inputs or pins.get(first) == pins.get(second):
        continue
    swapped = connection.sub(
        lambda pin: f".{pin.group(1)}({pins[second] if pin.group(1) == first else pins[first]})"
        if pin.group(1) in (first, second) else pin.group(0),
        match.group(3))
    text = text[:match.start(3)] + swapped + text[match.end(3):]
    break
else:
    sys.exit(f"no {args.cell}* gate driving a register with distinct {first} and {second}")

with open(args.output, "w") as handle:
    handle.write(text)

print(f"{match.group(2)} ({match.group(1)}): {first}={pins[first]} and {second}={pins[second]} swapped")
