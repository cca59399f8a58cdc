#!/usr/bin/env python3
# ============================================================================
# report_tables.py : tables of the short report
# ============================================================================

import argparse
import json
import pathlib
import re
import sys
import textwrap

LEVELS = ("splicer", "encoder", "decoder")
PARTITIONS = ("encoder", "decoder")
SOURCES = LEVELS + ("flat", "targets")
TITLES = {"splicer": "top", "encoder": "encoder", "decoder": "decoder"}
MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
SESSIONS = ("func_slow", "func_fast", "shift_slow", "shift_fast")
CLOCKS = ("clk", "clk_axi")
INSERTION_LIMIT = {"clk": 646, "clk_axi": 765}
SKEW_LIMIT = 120
LATENCY_LIMIT = 10
BEGIN = ".. tables of scripts/report_tables.py begin"
END = ".. tables of scripts/report_tables.py end"


class Missing(Exception):
    pass


def need(value, where, what):
    if value is None:
        raise Missing(f"{where}: {what}")
    return value


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_text(path):
    if not path.is_file():
        raise Missing(f"{path}: missing")
    return path.read_text(errors="replace")


def whole_report(build, level):
    path = build / "signoff" / level / "report.json"
    try:
        report = json.loads(read_text(path))
    except ValueError as error:
        raise Missing(f"{path}: unreadable ({error})")
    if report.get("name") != level:
        raise Missing(f"{path}: a report of {report.get('name')}, not of {level}")
    if need(report.get("not_run"), path, "no field not_run"):
        raise Missing(f"{path}: not a whole run, these checks were not run: {', '.join(report['not_run'])}")
    report["path"] = path
    return report


def figure(report, name):
    return need(report.get("figures", {}).get(name), report["path"], f"no figure {name}")


def item(report, check, name):
    items = need(report.get("checks", {}).get(check), report["path"], f"no check {check}")["items"]
    found = [entry for entry in items if entry.get("name") == name]
    return need(found[0] if found else None, report["path"], f"no item {check}:{name}")


def item_number(report, check, name, pattern):
    text = item(report, check, name).get("text", "")
    match = re.search(pattern, text)
    return float(need(match, report["path"], f"no figure in {check}:{name} ({text})").group(1))


def verdict_line(report):
    """The last line of the run, from the verdict and the state of each check."""
    states = {"pass": [], "fail": [], "open": [], "n/a": []}
    for name, check in report["checks"].items():
        if name in report["not_run"]:
            continue
        status = check.get("status")
        if status not in states:
            raise Missing(f"{report['path']}: check {name} has the state {status}")
        states[status].append(name)
    verdict = need(report.get("verdict"), report["path"], "no verdict")
    parts = [f"{len(states['pass'])} passed"]
    for label, key in (("failed", "fail"), ("open", "open"), ("not applicable", "n/a")):
        if states[key]:
            parts.append(f"{label}: {', '.join(states[key])}")
    if report["not_run"]:
        parts.append(f"not run: {', '.join(report['not_run'])}")
    signed = "" if verdict == "PASS" else " (not signed off)"
    return f"SIGNOFF {verdict} {report['name']}{signed}: " + "; ".join(parts)


def slack(report, check, mode, corner):
    """(WNS, TNS) in ps over register and output endpoints."""
    worst, total = None, 0.0
    for name in (f"{check}/{mode}/{corner}", f"output_{check}/{mode}/{corner}"):
        value = item_number(report, "slack", name, r"^(-?[0-9.]+(?:e-?[0-9]+)?) ns") * 1000
        if value < 0:
            total -= item_number(report, "slack", name, r"by ([0-9.]+(?:e-?[0-9]+)?) ns in all") * 1000
        worst = value if worst is None else min(worst, value)
    return worst, total


def rail_drops(report):
    """{rail: (percent, limit, mV)} from the ir check."""
    items = need(report["checks"].get("ir"), report["path"], "no check ir")["items"]
    drops = {}
    for entry in items:
        if not entry.get("name", "").startswith("drop/"):
            continue
        match = re.match(r"([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV", entry.get("text", ""))
        need(match, report["path"], f"no drop in ir:{entry['name']} ({entry.get('text')})")
        drops[entry["name"].split("/", 1)[1]] = tuple(float(value) for value in match.groups())
    for rail in ("VDD", "VSS"):
        need(drops.get(rail), report["path"], f"no item ir:drop/{rail}")
    return drops


def flat_summary(build, session):
    path = build / "flat" / "final" / session / "summary.txt"
    text = read_text(path)
    values = dict(line.split(None, 1) for line in text.splitlines() if " " in line)
    if "done" not in text.split():
        raise Missing(f"{path}: the session did not reach its end")
    return {key: float(need(values.get(key), path, f"no {key}")) for key in
            ("setup_wns", "setup_tns", "hold_wns", "hold_tns")}


def flat_clocks(build):
    """{(corner, clock): (min, max, skew)} of the functional mode, and the verdict line."""
    path = build / "flat" / "final" / "verdict.txt"
    lines = read_text(path).splitlines()
    figures = {}
    for line in lines:
        match = re.match(r"func/(slow|fast)\s+(\S+)\s+\d+\s+\d+\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s",
                         line)
        if match:
            figures[(match.group(1), match.group(2))] = tuple(float(value) for value in match.groups()[2:])
    for corner in ("slow", "fast"):
        for clock in CLOCKS:
            need(figures.get((corner, clock)), path, f"no clock row for func/{corner} {clock}")
    last = lines[-1] if lines else ""
    if not last.startswith("FLAT "):
        raise Missing(f"{path}: no verdict line")
    return figures, last


def latencies(report):
    """{(decoder, bank): cycles} from the top bench's workload run."""
    folder = report["path"].parent / "bench"
    logs = sorted(folder.glob("run.*workload*.log"))
    if len(logs) != 1:
        raise Missing(f"{folder}: {len(logs)} workload run logs, one expected")
    found = {}
    for line in read_text(logs[0]).splitlines():
        match = re.search(r"latency of decoder (\d) by bank: (\d+) (\d+) (\d+) (\d+)$", line)
        if match:
            decoder = int(match.group(1))
            if any(key[0] == decoder for key in found):
                raise Missing(f"{logs[0]}: decoder {decoder} measured twice")
            for bank in range(4):
                found[(decoder, bank)] = int(match.group(2 + bank))
    for decoder in range(4):
        need(found.get((decoder, 0)), logs[0], f"no latency line of decoder {decoder}")
    largest = figure(report, "bench_read_latency_cycles")
    if max(found.values()) != largest:
        raise Missing(f"{logs[0]}: largest latency {max(found.values())}, "
                      f"bench_read_latency_cycles {largest}")
    return found, logs[0].name


def target_line(path, key, pattern):
    for line in read_text(path).splitlines():
        fields = line.split(None, 2)
        if len(fields) == 3 and fields[1] == key:
            match = re.match(pattern, fields[2])
            return need(match, path, f"no figure in {key} ({fields[2]})").groups()
    raise Missing(f"{path}: no line {key}")


# ----------------------------------------------------------------------------
# Table printing
# ----------------------------------------------------------------------------

def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    return lines + [rule, ""]


def paragraph(text):
    return textwrap.wrap(text, 78) + [""]


def heading(text, rule):
    return [text, rule * len(text), ""]


def ps(value):
    return f"{value:+.1f}" if value else "0.0"


def count(value):
    return f"{int(round(value)):,}"


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def build_tables(build, runs, top_later):
    reports = {level: whole_report(build, level) for level in LEVELS if level != "splicer" or not top_later}
    later = f"from {top_later}"
    out = []

    def run_of(source):
        return top_later if source == "splicer" and top_later else runs[source]

    # Source line
    roles = {"splicer": "top sign-off", "encoder": "encoder sign-off", "decoder": "decoder sign-off",
             "flat": "flat timing", "targets": "targets"}
    groups = {}
    for source in SOURCES:
        if not (source == "splicer" and top_later):
            groups.setdefault(runs[source], []).append(roles[source])
    if len(groups) == 1 and not top_later:
        text = f"run {runs['flat']}"
    else:
        parts = [f"{label} ({' and '.join(names)})" for label, names in groups.items()]
        text = "runs " + (", ".join(parts[:-1]) + " and " + parts[-1] if len(parts) > 1 else parts[0])
    text = f"The tables were generated by ``scripts/report_tables.py`` from {text}."
    if top_later:
        text += (f" The top's whole sign-off run is to come from run {top_later}, and until then its rows "
                 f"read \"{later}\".")
    out += paragraph(text)

    # Verdicts
    out += heading("2 Sign-off", "=")
    out += paragraph("The last line of each level's whole sign-off run and of flat timing is given in the "
                     "following table.")
    rows = []
    for level in LEVELS:
        line = verdict_line(reports[level]) if level in reports else later
        rows.append([TITLES[level], run_of(level), line])
    clocks, flat_verdict = flat_clocks(build)
    rows.append(["flat timing", runs["flat"], flat_verdict])
    out += table(["Level", "Run", "Last line"], rows)

    # Slack at sign-off
    out += heading("3 Timing", "=")
    out += heading("3.1 Sign-off slack", "-")
    out += paragraph("The worst and total negative slack of each level at sign-off, over register and "
                     "output endpoints, are given in the following table (ps). They are estimates, because "
                     "the SRAM macros have typical timing views only.")
    rows = []
    for level in LEVELS:
        for mode in MODES:
            for corner in CORNERS:
                if level in reports:
                    setup = slack(reports[level], "setup", mode, corner)
                    hold = slack(reports[level], "hold", mode, corner)
                    cells = [ps(setup[0]), ps(setup[1]), ps(hold[0]), ps(hold[1])]
                else:
                    cells = [later] * 4
                rows.append([TITLES[level], mode, corner] + cells + [run_of(level)])
    out += table(["Level", "Mode", "Corner", "Setup WNS", "Setup TNS", "Hold WNS", "Hold TNS", "Run"], rows)

    # Flat timing
    out += heading("3.2 Flat timing", "-")
    out += paragraph("The slack of the top with its five partition placements timed as one design is given "
                     "in the following table (ps). These figures are estimates for the same reason.")
    rows = []
    for session in SESSIONS:
        values = flat_summary(build, session)
        mode, corner = session.split("_")
        rows.append([mode, corner, ps(values["setup_wns"]), ps(values["setup_tns"]),
                     ps(values["hold_wns"]), ps(values["hold_tns"]), runs["flat"]])
    out += table(["Mode", "Corner", "Setup WNS", "Setup TNS", "Hold WNS", "Hold TNS", "Run"], rows)

    out += heading("3.3 Insertion delay and skew", "-")
    out += paragraph("The arrivals of each clock in the functional mode, from the clk port to every "
                     "register and macro clock pin, are given in the following table (ps). Each sink is "
                     "taken midway between its early and late arrival. The insertion delay is the latest "
                     "sink and the skew the latest less the earliest. The macro clock pins make these "
                     "figures estimates.")
    rows = []
    for corner in ("slow", "fast"):
        for clock in CLOCKS:
            low, high, skew = clocks[(corner, clock)]
            rows.append([clock, corner, f"{low:.1f}", f"{high:.1f}", str(INSERTION_LIMIT[clock]),
                         f"{skew:.1f}", str(SKEW_LIMIT), runs["flat"]])
    out += table(["Clock", "Corner", "Earliest", "Insertion", "Limit", "Skew", "Limit", "Run"], rows)

    # Read latency
    out += heading("4 Read latency", "=")
    if "splicer" in reports:
        found, log = latencies(reports["splicer"])
        out += paragraph(f"The read latency of each decoder-bank pair, in cycles from the decoder's "
                         f"request register to its return register, was measured by the top bench's "
                         f"workload run (``{log}``) with one probe per pair and no contention. It is "
                         f"given in the following table, against a limit of {LATENCY_LIMIT} cycles.")
        rows = [[f"decoder {decoder}"] + [str(found[(decoder, bank)]) for bank in range(4)]
                + [run_of("splicer")] for decoder in range(4)]
    else:
        out += paragraph(f"The read latency of each decoder-bank pair is measured by the top bench's "
                         f"workload run in the top's whole sign-off run, and is given in the following "
                         f"table, against a limit of {LATENCY_LIMIT} cycles.")
        rows = [[f"decoder {decoder}"] + [later] * 4 + [top_later] for decoder in range(4)]
    out += table(["Placement", "Bank 0", "Bank 1", "Bank 2", "Bank 3", "Run"], rows)

    # Throughput
    out += heading("5 Throughput", "=")
    out += paragraph("The figures of each level's workload run under sign-off are given in the following "
                     "table. The goals are 192 cycles per input slice and one sample per lane and cycle. "
                     "The decoder bench counts a slice from its first beat to the first beat of the next, "
                     "and the top bench from its first beat to its last.")
    wanted = {"splicer": ("bench_enc_slice_cycles", "bench_dec_slice_cycles", "bench_dec_lanes",
                          "dec_samples_per_lane_cycle", "bench_cycles"),
              "encoder": ("bench_enc_slice_cycles",),
              "decoder": ("bench_dec_slice_cycles", "bench_dec_lanes")}
    rows = []
    for level in LEVELS:
        for name in wanted[level]:
            if level in reports:
                value = figure(reports[level], name)
                text = f"{value:.3f}" if name == "dec_samples_per_lane_cycle" else count(value)
            else:
                text = later
            rows.append([TITLES[level], name, text, run_of(level)])
    out += table(["Level", "Figure", "Value", "Run"], rows)

    # Size
    out += heading("6 Size", "=")
    out += paragraph("The size of each level is given in the following table, with areas in um2. The cells "
                     "of synthesis and the areas come from sign-off, and the placed logic cells, the share "
                     "of the core that the placed cells use and the SLVT share of the logic cells from the "
                     "targets checks on the final layouts.")
    rows = []
    for level in LEVELS:
        targets = build / "targets"
        use = target_line(targets / f"{level}_floorplan.txt", f"floorplan/{level}/utilization"
                          + ("" if level == "splicer" else "/placed"), r"([0-9.]+)% of the core")[0]
        slvt, logic = target_line(targets / f"{level}_slvt.txt", f"targets/{level}/slvt",
                                  r"([0-9.]+)% of ([0-9,]+) logic cells")
        if level in reports:
            cells = [count(figure(reports[level], name)) for name in
                     ("synth_cells", "die_area_um2", "core_area_um2", "cell_area_um2")]
        else:
            cells = [later] * 4
        rows.append([TITLES[level]] + cells + [logic, f"{use}%", f"{slvt}%",
                                               f"{run_of(level)}, {runs['targets']}"])
    out += table(["Level", "Synthesis", "Die", "Core", "Cell area", "Placed", "Utilization", "SLVT", "Run"],
                 rows)
    slvt, logic = target_line(build / "targets" / "splicer_slvt.txt", "targets/chip/slvt",
                              r"([0-9.]+)% of ([0-9,]+) logic cells")
    out += paragraph(f"Over the chip, with the encoder once and the decoder four times, {slvt}% of "
                     f"{logic} logic cells are SLVT (run {runs['targets']}).")

    # IR drop
    out += heading("7 Static IR drop", "=")
    out += paragraph("The worst static drop of each rail, in percent of the supply with the level's share "
                     "of the 3% limit, is given in the following table. The chip row adds the top's drop to "
                     "the worst partition's, rail by rail. The drops rest on the stated macro powers and are "
                     "estimates.")
    drops = {level: rail_drops(reports[level]) for level in reports}
    rows = []
    for level in LEVELS:
        for rail in ("VDD", "VSS"):
            if level in drops:
                percent, limit, millivolts = drops[level][rail]
                rows.append([TITLES[level], rail, f"{percent:.2f}", f"{limit:g}", f"{millivolts:.2f}",
                             run_of(level)])
            else:
                rows.append([TITLES[level], rail, later, "2", later, top_later])
    for rail in ("VDD", "VSS"):
        if "splicer" in drops:
            worst = max(PARTITIONS, key=lambda level: drops[level][rail][0])
            total = [drops["splicer"][rail][index] + drops[worst][rail][index] for index in (0, 2)]
            rows.append([f"chip (top and {worst})", rail, f"{total[0]:.2f}", "3", f"{total[1]:.2f}",
                         run_of("splicer")])
        else:
            rows.append(["chip", rail, later, "3", later, top_later])
    out += table(["Level", "Rail", "Drop (%)", "Limit (%)", "Drop (mV)", "Run"], rows)

    # Power
    out += heading("8 Power", "=")
    out += paragraph("The power of each level on the activity of its workload run is given in the following "
                     "table (mW). The macro power is the stated figure of each SRAM, so these figures are "
                     "estimates.")
    rows = []
    for level in LEVELS:
        if level in reports:
            report = reports[level]
            corner = re.search(r"corner (\w+)", item(report, "power", "total").get("text", ""))
            cells = [f"{figure(report, name):.1f}" for name in
                     ("power_mw", "macro_power_mw", "clock_power_mw", "leakage_power_mw")]
            cells.append(need(corner, report["path"], "no corner in power:total").group(1))
        else:
            cells = [later] * 5
        rows.append([TITLES[level]] + cells + [run_of(level)])
    out += table(["Level", "Total", "Macros", "Clock", "Leakage", "Corner", "Run"], rows)
    return out


def main():
    parser = argparse.ArgumentParser(description="tables of the short report as reStructuredText")
    parser.add_argument("--build", type=pathlib.Path, default=pathlib.Path("build"))
    parser.add_argument("--run", action="append", required=True, metavar="[SOURCE=]LABEL",
                        help=f"run label of every source, or of one of {', '.join(SOURCES)}")
    parser.add_argument("--top-later", metavar="LABEL",
                        help="leave the top's whole sign-off run out; its rows name the run LABEL")
    parser.add_argument("--write", type=pathlib.Path, help="replace the tables in this document")
    args = parser.parse_args()

    runs = {}
    for entry in args.run:
        source, _, label = entry.rpartition("=")
        for name in ([source] if source else SOURCES):
            if name not in SOURCES:
                sys.exit(f"report_tables.py: unknown source {name}")
            if source or name not in runs:
                runs[name] = label
    for name in SOURCES:
        if name not in runs and not (name == "splicer" and args.top_later):
            sys.exit(f"report_tables.py: no run label for {name}")
    try:
        lines = build_tables(args.build, runs, args.top_later)
    except Missing as error:
        sys.exit(f"report_tables.py: {error}")
    text = "\n".join(lines).rstrip() + "\n"

    if not args.write:
        print(text, end="")
        return 0
    document = args.write.read_text()
    if document.count(BEGIN) != 1 or document.count(END) != 1:
        sys.exit(f"report_tables.py: {args.write} needs one line '{BEGIN}' and one '{END}'")
    head, rest = document.split(BEGIN, 1)
    tail = rest.split(END, 1)[1]
    args.write.write_text(f"{head}{BEGIN}\n\n{text}\n{END}{tail}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
