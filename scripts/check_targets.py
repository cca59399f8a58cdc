#!/usr/bin/env python3
# ============================================================================
# check_targets.py : SLVT share and IR-drop shares of the levels
# ============================================================================
"""Hold layouts and sign-off reports to the SLVT share and the IR-drop shares."""

import argparse
import fnmatch
import json
import os
import re
import sys
import tomllib
from collections import Counter

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
SLVT_MAX_PCT = 35.0
IR_TOTAL_PCT = 3.0
TOP = "splicer"

VT_SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
VT_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}
PHYSICAL_CLASSES = {"WELLTAP", "SPACER", "ENDCAP", "ANTENNACELL"}


class Findings:
    def __init__(self):
        self.items = []

    def item(self, key, passed, text):
        self.items.append((key, passed, text))


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def read_lefs(paths):
    """{macro: (class words, has a signal pin)}."""
    masters = {}
    for path in paths:
        with open(path, errors="replace") as stream:
            text = stream.read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            uses = [re.search(r"^\s*USE\s+(\w+)", pin, re.M)
                    for _, pin in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", body, re.M | re.S)]
            signal = any(use is None or use[1] not in ("POWER", "GROUND") for use in uses)
            masters.setdefault(name, (kind[1].split() if kind else [], signal))
    return masters


def read_components(path):
    """Masters of the COMPONENTS section, with the count that the section states."""
    if not os.path.isfile(path):
        raise FileNotFoundError(f"no layout at {path}")
    masters, stated, inside = [], None, False
    with open(path, errors="replace") as stream:
        for line in stream:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if not inside:
                if words[0] == "COMPONENTS":
                    stated, inside = int(words[1]), True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            if words[0] == "-":
                masters.append(words[2])
    if stated is None:
        raise ValueError(f"{path}: no COMPONENTS section")
    if stated != len(masters):
        raise ValueError(f"{path}: COMPONENTS states {stated}, but {len(masters)} were read")
    return masters


# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------
def census(path, lefs, partitions):
    """Counts of one layout: logic cells and physical-only cells by Vt, macros, partitions."""
    logic, physical, macros, blocks, unknown = Counter(), Counter(), Counter(), Counter(), set()
    for master in read_components(path):
        if master in partitions:
            blocks[master] += 1
            continue
        if master not in lefs:
            unknown.add(master)
            continue
        kind, signal = lefs[master]
        if kind[:1] != ["CORE"]:
            macros[master] += 1
            continue
        suffix = VT_SUFFIX.search(master)
        if not suffix:
            unknown.add(master)
            continue
        vt = VT_NAMES[suffix[1]]
        if set(kind[1:]) & PHYSICAL_CLASSES or not signal:
            physical[vt] += 1
        else:
            logic[vt] += 1
    return {"logic": logic, "physical": physical, "macros": macros, "blocks": blocks, "unknown": unknown}


def share(counts):
    total = sum(counts.values())
    return (100.0 * counts["SLVT"] / total if total else float("nan")), total


def judge_slvt(key, logic, physical, findings):
    """Verdict on the larger of the two shares, with and without the physical-only cells."""
    logic_pct, logic_total = share(logic)
    all_pct, all_total = share(logic + physical)
    if not logic_total:
        findings.item(key, False, "no standard cells with a logic function were found")
        return
    worst = max(logic_pct, all_pct)
    findings.item(key, worst <= SLVT_MAX_PCT,
                  f"{logic_pct:.1f}% of {logic_total:,} logic cells, {all_pct:.1f}% of {all_total:,} "
                  f"with taps, fillers and decaps (limit {SLVT_MAX_PCT:g}%)")


def run_slvt(arguments, findings):
    lefs = read_lefs(arguments.lef)
    partitions = dict(pair.split("=", 1) for pair in arguments.partition)
    counted = {arguments.level: census(arguments.def_file, lefs, partitions)}
    for name, path in partitions.items():
        counted[name] = census(path, lefs, {})

    for name, result in counted.items():
        if result["unknown"]:
            some = sorted(result["unknown"])
            findings.item(f"targets/{name}/masters", False,
                          f"{len(some)} masters with no LEF or no Vt suffix, such as {some[0]}")
        mix = ", ".join(f"{vt} {count:,}" for vt, count in sorted(result["logic"].items()))
        print(f"      {name:<10} logic cells: {mix or 'none'}; physical-only: {sum(result['physical'].values()):,}; "
              f"macros: {sum(result['macros'].values())}")
        judge_slvt(f"targets/{name}/slvt", result["logic"], result["physical"], findings)

    # Whole chip: the top's own cells and every placed copy of each partition
    if partitions:
        top = counted[arguments.level]
        missing = sorted(set(partitions) - set(top["blocks"]))
        findings.item("targets/chip/partitions", not missing,
                      ", ".join(f"{count} x {name}" for name, count in sorted(top["blocks"].items()))
                      + (f"; not placed: {', '.join(missing)}" if missing else ""))
        logic, physical = Counter(top["logic"]), Counter(top["physical"])
        for name, copies in top["blocks"].items():
            for _ in range(copies):
                logic.update(counted[name]["logic"])
                physical.update(counted[name]["physical"])
        judge_slvt("targets/chip/slvt", logic, physical, findings)


# ----------------------------------------------------------------------------
# IR-drop shares
# ----------------------------------------------------------------------------
def share_limit(limits_dir, level):
    path = os.path.join(limits_dir, f"{level}.limits.toml")
    with open(path, "rb") as stream:
        limit = tomllib.load(stream).get("limits", {}).get("ir_drop_pct")
    if not isinstance(limit, (int, float)):
        raise ValueError(f"{path}: no [limits] ir_drop_pct")
    return float(limit)


def rail_drops(level, path, findings):
    """{rail: drop in percent} from the items drop/RAIL of the report's ir check, or None."""
    if not os.path.isfile(path):
        findings.item(f"targets/{level}/ir/report", False, f"no sign-off report at {path}")
        return None
    with open(path) as stream:
        try:
            report = json.load(stream)
        except ValueError as error:
            raise ValueError(f"{path}: {error}")
    check = report.get("checks", {}).get("ir")
    if report.get("top") != level:
        findings.item(f"targets/{level}/ir/report", False, f"{path} is a report of {report.get('top')}, not of {level}")
        return None
    if check is None:
        findings.item(f"targets/{level}/ir/report", False, f"{path} holds no ir check (a run with --only or --early)")
        return None
    layout = next((name for name in report.get("inputs", {}) if name.endswith((".def", ".odb"))), "no layout named")
    findings.item(f"targets/{level}/ir/report", True, f"{path}, ir check {check.get('status')}, on {layout}")

    drops, broken = {}, False
    for item in check.get("items", []):
        if not item.get("name", "").startswith("drop/"):
            if item.get("status") == "error":
                findings.item(f"targets/{level}/ir/check", False, f"{item.get('name')}: {item.get('text', '')}")
                broken = True
            continue
        rail = item["name"].split("/", 1)[1]
        value = re.match(r"\s*([-+\d.eE]+) %", item.get("text", ""))
        if item.get("status") == "error" or not value:
            findings.item(f"targets/{level}/ir/{rail}", False, f"no drop figure: {item.get('text', '')}")
            broken = True
            continue
        drops[rail] = float(value[1])

    # The worst rail must be the report's own figure
    figure = report.get("figures", {}).get("ir_drop_pct")
    if broken:
        return drops
    if figure is None or not drops or abs(max(drops.values()) - figure) > 1e-3 * max(1.0, figure):
        findings.item(f"targets/{level}/ir/figure", False,
                      f"ir_drop_pct is {figure}, the rails read {drops or 'nothing'}")
    return drops


def run_ir(arguments, findings):
    reports = dict(pair.split("=", 1) for pair in arguments.report)
    drops = {}
    for level, path in reports.items():
        limit = share_limit(arguments.limits, level)
        drops[level] = rail_drops(level, path, findings)
        for rail, value in sorted((drops[level] or {}).items()):
            findings.item(f"targets/{level}/ir/{rail}", value <= limit, f"{value:.3g}% (share {limit:g}%)")

    # The levels' drops add: the top's and the worst partition's, rail by rail
    if TOP not in reports:
        return
    partitions = [level for level in reports if level != TOP]
    if not partitions:
        findings.item("targets/chip/ir/partitions", False, "the top's report is given without a partition's")
        return
    if any(drops[level] is None for level in reports):
        findings.item("targets/chip/ir/total", False, "a level's report cannot be read")
        return
    for rail in sorted(drops[TOP]):
        known = [level for level in partitions if rail in drops[level]]
        if len(known) < len(partitions):
            findings.item(f"targets/chip/ir/{rail}", False,
                          f"no {rail} drop for {', '.join(sorted(set(partitions) - set(known)))}")
            continue
        worst = max(known, key=lambda level: drops[level][rail])
        total = drops[TOP][rail] + drops[worst][rail]
        findings.item(f"targets/chip/ir/{rail}", total <= IR_TOTAL_PCT,
                      f"{total:.3g}% = {drops[TOP][rail]:.3g}% top + {drops[worst][rail]:.3g}% {worst} "
                      f"(limit {IR_TOTAL_PCT:g}%)")
    for level in partitions:
        for rail in sorted(set(drops[level]) - set(drops[TOP])):
            findings.item(f"targets/chip/ir/{rail}", False, f"{level} has {rail}, the top's report has not")


# ----------------------------------------------------------------------------
# Pending list
# ----------------------------------------------------------------------------
def pending_rows(path):
    rows = {}
    if not path:
        return rows
    with open(path) as stream:
        for line in stream:
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            key, _, reason = line.strip().partition(" ")
            if key.startswith("targets/"):
                rows[key] = reason.strip()
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--pending", help="the pending list")
    commands = parser.add_subparsers(dest="command", required=True)

    slvt = commands.add_parser("slvt", help="SLVT share of a layout")
    slvt.add_argument("level")
    slvt.add_argument("def_file", help="the level's layout")
    slvt.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    slvt.add_argument("--partition", action="append", default=[], metavar="NAME=DEF",
                      help="a partition's layout, for the whole chip")

    ir = commands.add_parser("ir", help="IR-drop shares from sign-off reports")
    ir.add_argument("--report", action="append", required=True, metavar="LEVEL=REPORT", help="a level's report.json")
    ir.add_argument("--limits", default="signoff", help="folder of the LEVEL.limits.toml files")
    arguments = parser.parse_args()

    findings = Findings()
    try:
        if arguments.command == "slvt":
            run_slvt(arguments, findings)
        else:
            run_ir(arguments, findings)
    except (OSError, ValueError) as error:
        raise SystemExit(f"TARGETS FAIL {arguments.command}: {error}")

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
        print(f"{verdict:<5} {key:<32} {text}")

    # A row for an item of this run under which nothing fails must go
    keys = [key for key, _, _ in findings.items]
    for row in rows:
        if any(fnmatch.fnmatchcase(key, row) for key in keys) and \
                not any(fnmatch.fnmatchcase(key, row) and not passed for key, passed, _ in findings.items):
            print(f"FAIL  {row:<32} the pending row covers nothing that fails; remove it")
            failed += 1
    verdict = "FAIL" if failed else "OPEN" if listed else "PASS"
    passed = sum(passed for _, passed, _ in findings.items)
    print(f"TARGETS {verdict} {arguments.command}: {passed} passed, {listed} open, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
