#!/usr/bin/env python3
# ============================================================================
# port_budgets.py : partition port arrivals from flat timing
# ============================================================================
"""Prints, for each partition port group and placement, the arrivals that
the partition budgets are derived from, read from the partition_ports.tsv
files of the flat timing sessions func_fast and func_slow."""

import argparse
import collections
import pathlib
import re
import sys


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
            values = [float(value) if value else None for value in fields[3:]]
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=pathlib.Path, help="flat timing run folder")
    args = parser.parse_args()

    fast_means, fast_rows = read_session(args.run / "func_fast" / "partition_ports.tsv")
    slow_means, slow_rows = read_session(args.run / "func_slow" / "partition_ports.tsv")

    # Earliest launch and latest capture clock at FF, latest arrival at SS,
    # all in ps against the placement's mean register arrival
    table = collections.defaultdict(lambda: collections.defaultdict(lambda: [None, None, None]))
    def keep(entry, index, value, pick):
        entry[index] = value if entry[index] is None else pick(entry[index], value)

    for kind, pin, other, clock_min, clock_max, data_min, data_max in fast_rows:
        placement, group = group_of(pin)
        entry = table[group][placement]
        mean = fast_means[placement]
        if kind == "input_register" and data_min is not None:
            keep(entry, 0, data_min - mean, min)
        elif kind == "input_port" and data_min is not None:
            keep(entry, 0, data_min - mean, min)
        elif kind == "output_register":
            keep(entry, 2, clock_max - mean, max)
    for kind, pin, other, clock_min, clock_max, data_min, data_max in slow_rows:
        placement, group = group_of(pin)
        if kind == "input_pin" and data_max is not None:
            keep(table[group][placement], 1, data_max - slow_means[placement], max)

    print(f"{'group':<20} {'placement':<12} {'launch FF':>10} {'latest SS':>10} {'capture FF':>11}")
    for group in sorted(table):
        for placement in sorted(table[group]):
            cells = [f"{value:10.1f}" if value is not None else f"{'':>10}" for value in table[group][placement]]
            print(f"{group:<20} {placement:<12} {cells[0]} {cells[1]} {cells[2]:>11}")


if __name__ == "__main__":
    main()
