#!/usr/bin/env python3
# ============================================================================
# port_budgets.py : partition port arrivals against their budgets
# ============================================================================
"""Prints, for each partition port group and placement, the arrivals that
the partition budgets are derived from, read from the partition_ports.tsv
files of the flat timing sessions func_fast and func_slow. With --check, it
judges them against the functional [[timing.port]] entries of the
partitions' sign-off configurations and fails on any miss that no pending
row lists."""

import argparse
import collections
import fnmatch
import pathlib
import re
import sys
import tomllib

# Hold time of the top's capture registers at the fast corner, which an
# output's minimum must cover beyond the capture clock (partition budget
# section of the specification)
CAPTURE_HOLD_PS = 8.0


# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

def read_session(path):
    if not path.is_file():
        sys.exit(f"port_budgets: missing {path}")
    means = {}
    rows = []
    with path.open() as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["kind", "pin"]:
            sys.exit(f"port_budgets: unknown header in {path}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                sys.exit(f"port_budgets: {path}:{number}: {len(fields)} fields")
            kind, pin, other = fields[:3]
            try:
                values = [float(value) if value else None for value in fields[3:]]
            except ValueError:
                sys.exit(f"port_budgets: {path}:{number}: unread value")
            if kind == "mean":
                means[pin] = values[0]
            else:
                rows.append((kind, pin, other, *values))
    if not means:
        sys.exit(f"port_budgets: no placement in {path}")
    return means, rows


def group_of(pin):
    placement, port = pin.split("/", 1)
    return placement, re.sub(r"\[\d+\]", "", port)


def read_arrivals(run):
    """{group: {placement: [launch FF, latest SS, capture FF]}} in ps from
    the placement's mean register arrival."""
    fast_means, fast_rows = read_session(run / "func_fast" / "partition_ports.tsv")
    slow_means, slow_rows = read_session(run / "func_slow" / "partition_ports.tsv")

    table = collections.defaultdict(lambda: collections.defaultdict(lambda: [None, None, None]))
    def keep(entry, index, value, pick):
        entry[index] = value if entry[index] is None else pick(entry[index], value)

    for kind, pin, other, clock_min, clock_max, data_min, data_max in fast_rows:
        placement, group = group_of(pin)
        if placement not in fast_means:
            sys.exit(f"port_budgets: {pin} has no mean arrival at the fast corner")
        entry = table[group][placement]
        mean = fast_means[placement]
        if kind in ("input_register", "input_port") and data_min is not None:
            keep(entry, 0, data_min - mean, min)
        elif kind == "output_register" and clock_max is not None:
            keep(entry, 2, clock_max - mean, max)
    for kind, pin, other, clock_min, clock_max, data_min, data_max in slow_rows:
        placement, group = group_of(pin)
        if placement not in slow_means:
            sys.exit(f"port_budgets: {pin} has no mean arrival at the slow corner")
        if kind == "input_pin" and data_max is not None:
            keep(table[group][placement], 1, data_max - slow_means[placement], max)
    return table


# ----------------------------------------------------------------------------
# Budgets
# ----------------------------------------------------------------------------

def read_budgets(path):
    """Functional port entries of one partition's configuration, in order."""
    try:
        data = tomllib.loads(pathlib.Path(path).read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        sys.exit(f"port_budgets: {path}: {error}")
    entries = [entry for entry in data.get("timing", {}).get("port", [])
               if "func" in entry.get("modes", ["func"])]
    if not entries:
        sys.exit(f"port_budgets: {path} has no functional [[timing.port]] entry")
    return entries


def budget_of(entries, group, key):
    """The first entry naming the group that gives the key, in ns."""
    for entry in entries:
        if key in entry and fnmatch.fnmatchcase(group, entry["name"]):
            return entry["name"], [1000.0 * value for value in entry[key]]
    return None, None


def read_pending(path):
    rows = set()
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#") or not fields[0].startswith("budget/"):
            continue
        if len(fields) < 3:
            sys.exit(f"port_budgets: {path}:{number}: the row {fields[0]} needs a reason")
        rows.add(fields[0])
    return rows


def check(table, configurations, pending):
    levels = {}
    for path in configurations:
        level = pathlib.Path(path).stem
        levels[level] = read_budgets(path)

    misses = []
    judged = 0
    for group in sorted(table):
        for placement in sorted(table[group]):
            level = re.sub(r"^u_|\d+$", "", placement)
            if level not in levels:
                misses.append((f"budget/{level}/config", f"no configuration for placement {placement}"))
                continue
            launch, latest, capture = table[group][placement]
            if launch is not None or latest is not None:
                name, budget = budget_of(levels[level], group, "input_ns")
                if budget is None:
                    misses.append((f"budget/{level}/{group}", f"no input budget names {group}"))
                    continue
                judged += 1
                if launch is not None and launch < budget[0]:
                    misses.append((f"budget/{level}/{group}/minimum",
                                   f"{placement} earliest {launch:.1f} ps below the minimum {budget[0]:.0f} ps "
                                   f"of {name}"))
                if latest is not None and latest > budget[1]:
                    misses.append((f"budget/{level}/{group}/maximum",
                                   f"{placement} latest {latest:.1f} ps above the maximum {budget[1]:.0f} ps "
                                   f"of {name}"))
            if capture is not None:
                name, budget = budget_of(levels[level], group, "output_ns")
                if budget is None:
                    misses.append((f"budget/{level}/{group}", f"no output budget names {group}"))
                    continue
                judged += 1
                if capture + CAPTURE_HOLD_PS > -budget[0]:
                    misses.append((f"budget/{level}/{group}/minimum",
                                   f"{placement} capture clock {capture:.1f} ps with {CAPTURE_HOLD_PS:.0f} ps of "
                                   f"hold, later than the {-budget[0]:.0f} ps that the minimum of {name} holds"))
    if not judged:
        misses.append(("budget/run", "no port arrival was judged"))

    lines = []
    used = set()
    failed = False
    for key, reason in misses:
        rows = [row for row in pending if fnmatch.fnmatchcase(key, row)]
        used.update(rows)
        lines.append(f"{'OPEN' if rows else 'FAIL'} {key} {reason}")
        failed |= not rows
    for row in sorted(pending - used):
        lines.append(f"FAIL {row} pending row under which nothing fails; remove it")
        failed = True
    lines.append(f"{judged} port groups and placements judged")
    lines.append("BUDGETS FAIL" if failed else "BUDGETS OPEN" if misses else "BUDGETS PASS")
    return lines, failed


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=pathlib.Path, help="flat timing run folder")
    parser.add_argument("--check", nargs="+", metavar="TOML",
                        help="partition sign-off configurations whose budgets the arrivals must meet")
    parser.add_argument("--pending", help="pending list, whose budget/ rows may list misses")
    args = parser.parse_args()

    table = read_arrivals(args.run)

    print(f"{'group':<20} {'placement':<12} {'launch FF':>10} {'latest SS':>10} {'capture FF':>11}")
    for group in sorted(table):
        for placement in sorted(table[group]):
            cells = [f"{value:10.1f}" if value is not None else f"{'':>10}" for value in table[group][placement]]
            print(f"{group:<20} {placement:<12} {cells[0]} {cells[1]} {cells[2]:>11}")

    if not args.check:
        return 0
    pending = read_pending(args.pending) if args.pending else set()
    lines, failed = check(table, args.check, pending)
    print()
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
