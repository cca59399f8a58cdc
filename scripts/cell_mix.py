#!/usr/bin/env python3
# ============================================================================
# cell_mix.py : cell counts, area and SLVT share of a netlist
# ============================================================================
"""Count the cells of a structural netlist or a DEF by kind and threshold.

Exits 1 when SLVT cells exceed the specification's 35% of all standard cells.
"""

import argparse
import collections
import re
import sys

SLVT_LIMIT_PCT = 35.0
FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def masters_of_verilog(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    module = re.search(r"\bmodule\s+(\S+)", text)
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(", re.M | re.S)
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg", "logic", "endmodule"}
    return [match[1] for match in pattern.finditer(text) if match[1] not in keywords], module[1] if module else None


def masters_of_def(text):
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    return re.findall(r"^\s*-\s+\S+\s+(\S+)", section[1], re.M) if section else []


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path, errors="replace") as stream:
            text = stream.read()
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S):
            sizes.setdefault(name, float(width) * float(height))
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="structural Verilog (.v) or a DEF (.def)")
    parser.add_argument("--top", help="level name for the summary line")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files for cell areas")
    arguments = parser.parse_args()

    with open(arguments.netlist, errors="replace") as stream:
        text = stream.read()
    masters = masters_of_def(text) if arguments.netlist.endswith(".def") else masters_of_verilog(text)[0]
    sizes = lef_sizes(arguments.lef)

    counts = collections.Counter()
    area = collections.Counter()
    macros = collections.Counter()
    for master in masters:
        flavour = re.search(r"_ASAP7_75t_(SL|L|R|SRAM)$", master)
        if not flavour:
            macros[master] += 1
            continue
        if PHYSICAL.match(master):
            continue
        kind = FLAVOURS[flavour[1]]
        counts[kind] += 1
        counts["sequential"] += bool(re.match(r"(SDF|DFF|ASYNC|DHL|DLL|ICG)", master))
        area[kind] += sizes.get(master, 0.0)

    cells = sum(counts[kind] for kind in FLAVOURS.values())
    if cells == 0:
        sys.exit(f"{arguments.netlist}: no standard cells found")
    share = 100.0 * counts["SLVT"] / cells
    rows = [
        ("level", arguments.top or "-"),
        ("standard cells", f"{cells}"),
        ("sequential cells", f"{counts['sequential']}"),
        ("LVT cells", f"{counts['LVT']}"),
        ("RVT cells", f"{counts['RVT']}"),
        ("SLVT cells", f"{counts['SLVT']} ({share:.1f}%, limit {SLVT_LIMIT_PCT:g}%)"),
        ("cell area um2", f"{sum(area.values()):.1f}" if sizes else "-"),
    ]
    rows += [(f"macro {name}", f"{count}") for name, count in sorted(macros.items())]
    width = max(len(name) for name, _ in rows)
    for name, value in rows:
        print(f"{name:<{width}}  {value}")
    if share > SLVT_LIMIT_PCT:
        print(f"FAIL: SLVT share {share:.1f}% is over {SLVT_LIMIT_PCT:g}%")
        sys.exit(1)


if __name__ == "__main__":
    main()
