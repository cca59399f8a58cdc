#!/usr/bin/env python3
# ============================================================================
# strip_netlist.py : netlist copy without scan outputs or empty cells
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--top", required=True)
parser.add_argument("--remove-port", action="append", default=[])
args = parser.parse_args()

with open(args.netlist) as handle:
    text = handle.read()

# ----------------------------------------------------------------------------
# Top module
# ----------------------------------------------------------------------------
header = re.search(r"^module\s+" + re.escape(args.top) + r"\s*\((.*?)\);", text, re.S | re.M)
if header is None:
    sys.exit(f"no module {args.top} in {args.netlist}")
body_end = text.find("\nendmodule", header.end())
if body_end < 0:
    sys.exit(f"module {args.top} has no endmodule")
before, ports_text, body, after = text[:header.start(1)], header.group(1), \
    text[header.end(1):body_end], text[body_end:]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
# A removed output stays as a wire, so that the scan flops and buffers
# behind it keep their loads and names.
ports = [name.strip() for name in ports_text.split(",")]
for name in args.remove_port:
    if name not in ports:
        sys.exit(f"{args.top} has no port {name}")
    ports.remove(name)
    declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)" + re.escape(name) + r"\s*;", re.M)
    body, count = declaration.subn(r"\1wire\2" + name + ";", body)
    if count != 1:
        sys.exit(f"{name} is not declared once as an output of {args.top}")

# ----------------------------------------------------------------------------
# Cells without pins
# ----------------------------------------------------------------------------
# Tap and end cells have no pins and no function, and no library describes them.
empty_cell = re.compile(r"^\s*[A-Za-z_][\w$]*\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(\s*\)\s*;\s*\n", re.M)
body, dropped = empty_cell.subn("", body)

with open(args.output, "w") as handle:
    handle.write(before + ",\n    ".join(ports) + body + after)

print(f"{args.output}: {len(args.remove_port)} ports removed, {dropped} cells without pins dropped")
