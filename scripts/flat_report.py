#!/usr/bin/env python3
# ============================================================================
# flat_report.py : verdict of the flat timing sessions
# ============================================================================

import argparse
import fnmatch
import json
import pathlib
import re
import subprocess
import sys

# ----------------------------------------------------------------------------
# Limits (picoseconds)
# ----------------------------------------------------------------------------

# Insertion and skew are judged on the functional tree only. In shift mode
# clk reaches the register block through the test bypass, and at 5 ns its
# skew is judged by hold slack alone.
INSERTION_LIMIT = {"clk": 646.0, "clk_axi": 765.0}
SKEW_LIMIT = 120.0
JUDGED_MODES = {"func"}

SINK_KINDS = {"flop", "macro", "gate", "source"}
SPEF_MISMATCH = re.compile(r"\.spef(:| line \d+,) .*(has no pin|has no node|not found|no net)")
ERROR_LINE = re.compile(r"^(Error|\[ERROR)")

# The clk_axi divider's toggle flop, named by the tree settings, is left out
# of insertion and skew in every mode.
TREE_SETTINGS = pathlib.Path("flow/settings/splicer_tree.tcl")
DIVIDER_REASON = "source of clk_axi, clocked early on its own branch"


class Verdict:
    def __init__(self, pending_rows):
        self.pending = pending_rows
        self.used_rows = set()
        self.failed = []
        self.opened = []

    def hard(self, key, reason):
        self.failed.append((key, reason))

    def miss(self, key, reason):
        """A miss that a pending row may list."""
        rows = [row for row in self.pending if fnmatch.fnmatchcase(key, row)]
        if rows:
            self.used_rows.update(rows)
            self.opened.append((key, reason))
        else:
            self.failed.append((key, reason))


# ----------------------------------------------------------------------------
# Pending rows
# ----------------------------------------------------------------------------

def read_pending(path):
    rows = {}
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        fields = text.split()
        if not fields[0].startswith("flat/"):
            continue
        if len(fields) < 4:
            sys.exit(f"{path}:{number}: the row {fields[0]} needs a figure and a reason")
        rows[fields[0]] = " ".join(fields[1:])
    return rows


def divider_pins(path):
    match = re.search(r"^set\s+cts_divider_pins\s+\{([^}]*)\}", path.read_text(), re.MULTILINE)
    if not match or not match.group(1).split():
        raise ValueError(f"{path}: no cts_divider_pins")
    return match.group(1).split()


# ----------------------------------------------------------------------------
# Clock-path slew limits of the constraints
# ----------------------------------------------------------------------------

def slew_limits(sdc_files):
    """[(file, clock names or None for all, limit)] from set_max_transition -clock_path."""
    limits = []
    for sdc in sdc_files:
        for number, line in enumerate(pathlib.Path(sdc).read_text().splitlines(), 1):
            text = line.split("#", 1)[0].strip()
            if not text.startswith("set_max_transition") or "-clock_path" not in text:
                continue
            match = re.fullmatch(
                r"set_max_transition((?:\s+-(?:clock_path|rise|fall))*)\s+([0-9.]+)"
                r"((?:\s+-(?:clock_path|rise|fall))*)\s+\[(all_clocks|get_clocks\s+\{?([\w\s]+?)\}?)\]",
                text)
            if not match:
                raise ValueError(f"{sdc}:{number}: unread clock-path slew limit: {text}")
            clocks = None if match.group(4) == "all_clocks" else match.group(5).split()
            limits.append((sdc, clocks, float(match.group(2))))
    return limits


# ----------------------------------------------------------------------------
# One session
# ----------------------------------------------------------------------------

def read_session(folder, verdict, session):
    mode, corner = session.split("_")
    tag = f"{mode}/{corner}"
    result = {"mode": mode, "corner": corner, "folder": folder}

    code_file = folder / "exit_code"
    if not code_file.exists():
        verdict.hard(f"flat/run/{tag}", f"no session in {folder}")
        return None
    code = code_file.read_text().strip()
    if code == "124":
        verdict.hard(f"flat/run/{tag}", "session ran out of time")
    elif code != "0":
        verdict.hard(f"flat/run/{tag}", f"session exited with {code}, see {folder}/session.log")

    time_fields = (folder / "time.txt").read_text().split() if (folder / "time.txt").exists() else []
    if len(time_fields) >= 2 and re.fullmatch(r"[0-9.]+", time_fields[-2]) and time_fields[-1].isdigit():
        result["seconds"] = float(time_fields[-2])
        result["peak_gb"] = int(time_fields[-1]) / 1024 / 1024

    log = folder / "session.log"
    if log.exists():
        lines = log.read_text(errors="replace").splitlines()
        errors = [line for line in lines if ERROR_LINE.match(line)]
        mismatches = [line for line in lines if SPEF_MISMATCH.search(line)]
        for line in errors[:5]:
            verdict.hard(f"flat/run/{tag}", line.strip())
        if mismatches:
            verdict.hard(f"flat/spef/{tag}",
                         f"{len(mismatches)} parasitics entries name pins or nodes the netlist lacks, "
                         f"first: {mismatches[0].strip()}")
    else:
        verdict.hard(f"flat/run/{tag}", "no session log")

    summary = folder / "summary.txt"
    if not summary.exists():
        verdict.hard(f"flat/report/{tag}", "no summary")
        return None

    values = {"partitions": {}, "unannotated": [], "no_library": [], "crossings": [], "inputs": []}
    done = False
    for number, line in enumerate(summary.read_text().splitlines(), 1):
        fields = line.split()
        key = fields[0] if fields else ""
        try:
            if key == "session" and len(fields) == 4:
                values["stage"] = fields[3]
            elif key == "time_unit" and len(fields) == 2:
                if fields[1] != "1ps":
                    verdict.hard(f"flat/report/{tag}", f"time unit {fields[1]}, not 1ps")
            elif key == "input" and len(fields) == 4:
                values["inputs"].append(fields[3])
            elif key == "no_library" and len(fields) == 3:
                values["no_library"].append(fields[1])
            elif key == "physical_only" and len(fields) == 2:
                values["physical_only"] = int(fields[1])
            elif key == "partition" and len(fields) == 3:
                values["partitions"][fields[1]] = fields[2]
            elif key == "unannotated" and len(fields) == 3:
                values["unannotated"].append((fields[1], int(fields[2])))
            elif key in ("sdc", "clock_tree_built") and len(fields) == 2:
                values[key] = fields[1]
            elif re.fullmatch(r"(setup|hold)_(wns|tns)", key) and len(fields) == 2:
                values[key] = float(fields[1])
            elif key == "clocks":
                values["clocks"] = fields[1:]
            elif key == "crossing" and len(fields) == 2:
                values["crossings"].append(fields[1])
            elif key in ("falling_sinks", "sinks", "unclocked_sinks") and len(fields) == 2:
                values[key] = int(fields[1])
            elif key == "done" and len(fields) == 1:
                done = True
            else:
                raise ValueError
        except ValueError:
            verdict.hard(f"flat/report/{tag}", f"unparsed line {number} of {summary}: {line}")
    if not done:
        verdict.hard(f"flat/report/{tag}", "the session did not reach its end")
        return None
    result.update(values)

    for name in values["no_library"]:
        verdict.hard(f"flat/library/{tag}", f"{name} has signal pins and no library view")
    if values.get("falling_sinks", 0):
        verdict.hard(f"flat/report/{tag}",
                     f"{values['falling_sinks']} sinks on a falling edge, which the insertion figures leave out")
    by_instance = {}
    for driver, loads in values["unannotated"]:
        instance = driver.split("/", 1)[0] if driver.split("/", 1)[0] in values["partitions"] else "top"
        by_instance.setdefault(instance, []).append(driver)
    for instance, drivers in sorted(by_instance.items()):
        verdict.hard(f"flat/annotation/{tag}",
                     f"{len(drivers)} loaded nets without parasitics in {instance}, first: {drivers[0]}")
    result["unannotated_count"] = len(values["unannotated"])

    # Worst paths
    for check in ("setup", "hold"):
        result[f"{check}_paths"] = read_paths(folder / f"{check}.json", verdict, tag)
    result["crossing_slack"] = {}
    for name in values["crossings"]:
        paths = read_paths(folder / f"{name}.json", verdict, tag)
        result["crossing_slack"][name] = min((path[0] for path in paths), default=None)

    for check in ("setup", "hold"):
        wns = values.get(f"{check}_wns")
        if wns is None:
            verdict.hard(f"flat/report/{tag}", f"no {check} slack in the summary")
        elif wns < 0:
            worst = result[f"{check}_paths"][0] if result[f"{check}_paths"] else None
            where = f", worst to {worst[2]}" if worst else ""
            verdict.miss(f"flat/{check}/{tag}",
                         f"WNS {wns:.1f} ps, TNS {values.get(f'{check}_tns', 0):.1f} ps{where}")
    return result


def read_paths(path, verdict, tag):
    """[(slack ps, startpoint, endpoint, group)], worst first."""
    if not path.exists():
        verdict.hard(f"flat/report/{tag}", f"no report {path.name}")
        return []
    try:
        checks = json.loads(path.read_text())["checks"]
        paths = [(check["slack"] * 1e12, check["startpoint"], check["endpoint"], check["path_group"])
                 for check in checks]
    except (ValueError, KeyError, TypeError) as error:
        verdict.hard(f"flat/report/{tag}", f"unread report {path.name}: {error}")
        return []
    return sorted(paths)


# ----------------------------------------------------------------------------
# Clock pins of one session
# ----------------------------------------------------------------------------

def read_clock_pins(result, verdict, limits, divider):
    tag = f"{result['mode']}/{result['corner']}"
    path = result["folder"] / "clock_pins.txt"
    if not path.exists():
        verdict.hard(f"flat/report/{tag}", "no clock pin report")
        return
    partitions = result["partitions"]
    sinks = {}
    slews = []
    kinds = {}
    result["left_out"] = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        try:
            if fields and fields[0] == "tree" and len(fields) == 4:
                slews.append((float(fields[3]), fields[1], fields[2].split(",")))
                kinds[fields[1]] = "tree"
            elif fields and fields[0] in SINK_KINDS and len(fields) == 6:
                kind, pin, clocks = fields[0], fields[1], fields[2].split(",")
                slew, early, late = (float(value) for value in fields[3:])
                slews.append((slew, pin, clocks))
                kinds[pin] = kind
                if kind in ("gate", "source"):
                    if pin in divider:
                        reason = DIVIDER_REASON
                    elif kind == "source":
                        reason = "source of a generated clock"
                    else:
                        reason = "clock gate, counted with the tree"
                    result["left_out"].append(f"{pin} ({reason})")
                    continue
                head = pin.split("/", 1)[0]
                instance = head if head in partitions else "top"
                for clock in clocks:
                    sinks.setdefault(clock, []).append((kind, pin, instance, early, late))
            else:
                raise ValueError
        except ValueError:
            verdict.hard(f"flat/report/{tag}", f"unparsed line {number} of {path}: {line}")

    # The divider's register must be found, and as a source
    for pin in divider:
        if pin not in kinds:
            verdict.hard(f"flat/clock/{tag}", f"{pin}, named in {TREE_SETTINGS}, is not among the clock pins")
        elif kinds[pin] not in ("tree", "source"):
            verdict.hard(f"flat/clock/{tag}", f"{pin}, named in {TREE_SETTINGS}, counts as a {kinds[pin]} sink")
    if divider and not any(kinds.get(pin) == "source" for pin in divider):
        verdict.hard(f"flat/clock/{tag}", f"no register clock pin among the divider pins of {TREE_SETTINGS}")

    result["clock"] = {}
    for clock in result.get("clocks", []):
        pins = sinks.get(clock, [])
        if not pins:
            verdict.hard(f"flat/clock/{tag}", f"clock {clock} reaches no register or macro clock pin")
            continue
        middle = sorted(((early + late) / 2, pin, kind, instance) for kind, pin, instance, early, late in pins)
        figures = {
            "sinks": len(pins),
            "macros": sum(1 for pin in pins if pin[0] == "macro"),
            "min": middle[0],
            "max": middle[-1],
            "skew": middle[-1][0] - middle[0][0],
            "early_min": min(pin[3] for pin in pins),
            "late_max": max(pin[4] for pin in pins),
            "instances": {},
        }
        for value, pin, kind, instance in middle:
            low, high = figures["instances"].get(instance, (value, value))
            figures["instances"][instance] = (min(low, value), max(high, value))
        result["clock"][clock] = figures

        if result["mode"] in JUDGED_MODES:
            limit = INSERTION_LIMIT.get(clock)
            if limit is None:
                verdict.hard(f"flat/clock/{tag}", f"no insertion limit for clock {clock}")
            elif figures["max"][0] > limit:
                verdict.miss(f"flat/insertion/{clock}/{tag}",
                             f"{figures['max'][0]:.1f} ps at {figures['max'][1]}, limit {limit:.0f}")
            if figures["skew"] > SKEW_LIMIT:
                verdict.miss(f"flat/skew/{clock}/{tag}",
                             f"{figures['skew']:.1f} ps between {figures['min'][1]} and {figures['max'][1]}, "
                             f"limit {SKEW_LIMIT:.0f}")

    result["slew_max"] = max(slews, default=None)
    result["slew_limits"] = limits
    over = []
    for sdc, clocks, limit in limits:
        owner = pathlib.Path(sdc).name.split("_", 1)[0]
        for slew, pin, pin_clocks in slews:
            head = pin.split("/", 1)[0]
            if owner in ("encoder", "decoder") and partitions.get(head) != owner:
                continue
            if clocks is not None and not set(clocks) & set(pin_clocks):
                continue
            if slew > limit:
                over.append((slew, pin, limit))
    if over:
        slew, pin, limit = max(over)
        verdict.miss(f"flat/slew/{tag}",
                     f"{len(over)} clock pins over their slew limit, worst {slew:.1f} ps at {pin}, limit {limit:.1f}")


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def relative(path):
    path = pathlib.Path(path).resolve()
    try:
        return str(path.relative_to(pathlib.Path.cwd().resolve()))
    except ValueError:
        return str(path)


def number(value, digits=1):
    return "-" if value is None else f"{value:.{digits}f}"


def print_report(results, verdict, limits_note, only, stage, run):
    out = []
    checkout = subprocess.run(["git", "describe", "--always", "--dirty"],
                              capture_output=True, text=True).stdout.strip() or "unknown"
    out.append(f"Flat timing of stage {stage} at checkout {checkout}, reports in {run}")
    out.append("")
    if only != "clock":
        out.append(f"{'session':<12} {'setup WNS':>12} {'setup TNS':>16} {'hold WNS':>12} {'hold TNS':>16} "
                   f"{'axi>clk su':>10} {'axi>clk ho':>10} {'clk>axi su':>10} {'clk>axi ho':>10} "
                   f"{'time s':>7} {'peak GB':>7}")
        for result in results:
            crossing = result["crossing_slack"]
            out.append(
                f"{result['mode'] + '/' + result['corner']:<12} {number(result.get('setup_wns')):>12} "
                f"{number(result.get('setup_tns')):>16} {number(result.get('hold_wns')):>12} "
                f"{number(result.get('hold_tns')):>16} "
                f"{number(crossing.get('clk_axi_to_clk_setup')):>10} {number(crossing.get('clk_axi_to_clk_hold')):>10} "
                f"{number(crossing.get('clk_to_clk_axi_setup')):>10} {number(crossing.get('clk_to_clk_axi_hold')):>10} "
                f"{number(result.get('seconds'), 0):>7} {number(result.get('peak_gb'), 1):>7}")
        out.append("")
        for result in results:
            for check in ("setup", "hold"):
                for slack, start, end, group in result[f"{check}_paths"][:3]:
                    if slack < 0:
                        out.append(f"  {result['mode']}/{result['corner']} {check} {slack:9.1f} ps  "
                                   f"{start} -> {end} ({group})")
        out.append("")

    out.append(f"{'session':<12} {'clock':<8} {'sinks':>6} {'macros':>6} {'min':>8} {'max':>8} {'skew':>7} "
               f"{'early min':>9} {'late max':>9} {'slew max':>8}")
    for result in results:
        for clock, figures in result.get("clock", {}).items():
            slew = result["slew_max"][0] if result.get("slew_max") else None
            out.append(f"{result['mode'] + '/' + result['corner']:<12} {clock:<8} {figures['sinks']:>6} "
                       f"{figures['macros']:>6} {figures['min'][0]:>8.1f} {figures['max'][0]:>8.1f} "
                       f"{figures['skew']:>7.1f} {figures['early_min']:>9.1f} {figures['late_max']:>9.1f} "
                       f"{number(slew):>8}")
            for instance, (low, high) in sorted(figures["instances"].items()):
                out.append(f"{'':<12} {'':<8} {instance:>22} {low:>8.1f} {high:>8.1f}")
    out.append("")
    for result in results:
        if "left_out" in result:
            left_out = ", ".join(result["left_out"]) or "nothing"
            out.append(f"{result['mode']}/{result['corner']} left out of insertion and skew: {left_out}")
    for result in results:
        if result.get("unclocked_sinks"):
            out.append(f"{result['mode']}/{result['corner']}: {result['unclocked_sinks']} register clock pins "
                       f"carry no clock and are left out of the clock figures")
    out.append(limits_note)
    out.append("")
    for key, reason in verdict.opened:
        out.append(f"OPEN {key} {reason}")
    for key, reason in verdict.failed:
        out.append(f"FAIL {key} {reason}")
    return out


def main():
    parser = argparse.ArgumentParser(description="verdict of the flat timing sessions")
    parser.add_argument("run", type=pathlib.Path, help="folder holding one folder per session")
    parser.add_argument("--sessions", nargs="+", required=True, help="MODE_CORNER names")
    parser.add_argument("--pending", required=True)
    parser.add_argument("--stage", required=True)
    parser.add_argument("--only", choices=["clock"], help="judge insertion, skew and slew alone")
    args = parser.parse_args()

    pending = read_pending(args.pending)
    verdict = Verdict(pending)

    results = []
    sdc_files = set()
    for session in args.sessions:
        result = read_session(args.run / session, verdict, session)
        if result is not None:
            results.append(result)
            sdc_files.add(result.get("sdc"))

    # The partitions' own constraints of each mode count for their pins too.
    limit_files = sorted(file for file in sdc_files if file)
    for result in results:
        for level in ("encoder", "decoder"):
            partition_sdc = pathlib.Path(f"constraints/{level}_{result['mode']}.sdc")
            if partition_sdc.exists() and str(partition_sdc.resolve()) not in limit_files:
                limit_files.append(str(partition_sdc.resolve()))
    try:
        limits = slew_limits(limit_files)
    except (OSError, ValueError) as error:
        verdict.hard("flat/slew", str(error))
        limits = []
    if limits:
        limits_note = "Clock-path slew limits: " + "; ".join(
            f"{limit:.1f} ps on {'all clocks' if clocks is None else ' '.join(clocks)} ({relative(sdc)})"
            for sdc, clocks, limit in limits)
    else:
        limits_note = ("No constraint file sets set_max_transition -clock_path, so clock-pin slews are "
                       "reported and not judged: " + ", ".join(relative(file) for file in limit_files))

    try:
        divider = divider_pins(TREE_SETTINGS)
    except (OSError, ValueError) as error:
        verdict.hard("flat/clock/settings", str(error))
        divider = []
    for result in results:
        read_clock_pins(result, verdict, [limit for limit in limits
                                          if pathlib.Path(limit[0]).name.endswith(f"_{result['mode']}.sdc")],
                        divider)

    if args.only == "clock":
        clock_keys = ("flat/insertion/", "flat/skew/", "flat/slew/", "flat/clock/", "flat/run/", "flat/report/")
        verdict.failed = [item for item in verdict.failed if item[0].startswith(clock_keys)]
        verdict.opened = [item for item in verdict.opened if item[0].startswith(clock_keys)]
        judged = ("flat/insertion/", "flat/skew/", "flat/slew/")
    else:
        judged = ("flat/",)
    for row in sorted(pending):
        if row.startswith(judged) and row not in verdict.used_rows:
            verdict.hard(row, "pending row under which nothing fails; remove it")

    lines = print_report(results, verdict, limits_note, args.only, args.stage, args.run)
    if verdict.failed:
        lines.append("FLAT FAIL")
    elif verdict.opened:
        lines.append("FLAT OPEN")
    else:
        lines.append("FLAT PASS")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    args.run.mkdir(parents=True, exist_ok=True)
    (args.run / ("clock_verdict.txt" if args.only else "verdict.txt")).write_text(text)
    return 1 if verdict.failed else 0


if __name__ == "__main__":
    sys.exit(main())
