#!/usr/bin/env python3
# ============================================================================
# check_layout.py : routed layout's slack, route faults and GDS
# ============================================================================
"""Hold a level's last layout stage to no negative slack and no route faults,
save what signoff/pending lists under layout/LEVEL/ITEM."""

import argparse
import fnmatch
import os
import re
import sys

PATTERNS = {
    "setup": re.compile(r"^worst slack max (\S+)$"),
    "hold": re.compile(r"^worst slack min (\S+)$"),
    "checks": re.compile(r"^final checks: wiring faults (\d+), antenna faults (\d+), route violations (\d+)$"),
}


def read_log(path):
    """Last figures of the final stage's report section."""
    if not os.path.isfile(path):
        raise FileNotFoundError(f"no log at {path}")
    found = {}
    with open(path, errors="replace") as stream:
        for line in stream:
            line = line.rstrip("\n")
            for name, pattern in PATTERNS.items():
                match = pattern.match(line)
                if match:
                    found[name] = match.groups()
    return found


def pending_rows(path):
    rows = {}
    if not path:
        return rows
    with open(path) as stream:
        for line in stream:
            fields = line.split(None, 1)
            if fields and fields[0].startswith("layout/"):
                rows[fields[0]] = fields[1].strip() if len(fields) > 1 else ""
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("log", help="log of the final layout stage")
    parser.add_argument("--gds", help="GDS that the stage must have written")
    parser.add_argument("--pending", help="the pending list")
    arguments = parser.parse_args()

    items = []
    try:
        found = read_log(arguments.log)
    except (OSError, ValueError) as error:
        print(f"FAIL  layout/{arguments.level}/log  {error}")
        return 1

    for name in ("setup", "hold"):
        if name not in found:
            items.append((name, False, "no slack figure in the log"))
            continue
        try:
            slack = float(found[name][0])
        except ValueError:
            items.append((name, False, f"unreadable slack {found[name][0]}"))
            continue
        items.append((name, slack >= 0.0, f"worst {name} slack {slack:.2f} ps"))

    if "checks" not in found:
        items.append(("checks", False, "no line of final checks in the log"))
    else:
        wiring, antennas, violations = map(int, found["checks"])
        items.append(("wiring", wiring == 0, f"{wiring} wiring faults"))
        items.append(("antennas", antennas == 0, f"{antennas} antenna faults"))
        items.append(("drc", violations == 0, f"{violations} route violations"))

    if arguments.gds:
        present = os.path.isfile(arguments.gds) and os.path.getsize(arguments.gds) > 0
        items.append(("gds", present, f"GDS {'written' if present else 'missing'} at {arguments.gds}"))

    rows = pending_rows(arguments.pending)
    failed = 0
    covered = set()
    for name, passed, text in items:
        key = f"layout/{arguments.level}/{name}"
        listed = [row for row in rows if fnmatch.fnmatchcase(key, row)]
        if passed:
            print(f"PASS  {key:<28} {text}")
        elif listed:
            covered.update(listed)
            print(f"OPEN  {key:<28} {text} (pending: {rows[listed[0]]})")
        else:
            failed += 1
            print(f"FAIL  {key:<28} {text}")
    for row in rows:
        if row.startswith(f"layout/{arguments.level}/") and row not in covered:
            failed += 1
            print(f"FAIL  {row:<28} the pending row covers nothing that fails; remove it")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
