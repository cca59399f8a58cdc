#!/usr/bin/env python3
# ============================================================================
# coverage.py : line and branch coverage of one level's bench
# ============================================================================
"""Builds a design's bench with line coverage, runs every bench run of its
design JSON, merges the runs and fails when the judged RTL is below 90% of
its lines or of its branches."""

import argparse
import concurrent.futures
import json
import os
import pathlib
import re
import signal
import subprocess
import sys

BAR = 90.0
BUILD_SECONDS = 900

# Every point kind but the statement block is one arm of an if, a ?: or a case
ARM_KINDS = {"if", "else", "elsif", "case", "cond_then", "cond_else"}

FIELD = re.compile(r"\x01([A-Za-z]+)\x02([^\x01]*)")
POINT = re.compile(r"^C '(\x01.*)' (\d+)$")


class Failure(Exception):
    pass


# ============================================================================
# Coverage files
# ============================================================================

def read_points(path):
    path = pathlib.Path(path)
    try:
        lines = path.read_text().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise Failure(f"{path}: cannot be read ({error})")
    if not lines or not lines[0].startswith("# SystemC::Coverage-"):
        raise Failure(f"{path}: not a coverage file (no header line)")
    points = []
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            continue
        match = POINT.match(line)
        if not match:
            raise Failure(f"{path}:{number}: line not understood: {line[:60]!r}")
        fields = dict(FIELD.findall(match.group(1)))
        missing = [key for key in ("f", "l", "t", "o") if key not in fields]
        if missing:
            raise Failure(f"{path}:{number}: point without the field {missing[0]}")
        points.append((fields, int(match.group(2))))
    if not points:
        raise Failure(f"{path}: no coverage points")
    return points


def statement_lines(text):
    """Lines of a point's statements, given as '12', '12-15' or '3,7-8'."""
    lines = set()
    for part in filter(None, (text or "").split(",")):
        first, _, last = part.partition("-")
        lines.update(range(int(first), int(last or first) + 1))
    return lines


def merge_instances(points):
    """Adds up the instances of each module, so that they count as one."""
    merged = {}
    for fields, count in points:
        if fields["t"] not in ("line", "branch"):
            continue
        key = (fields["f"], int(fields["l"]), int(fields.get("n", 0)), fields["o"])
        if key not in merged:
            merged[key] = {"file": fields["f"], "line": key[1], "column": key[2], "kind": fields["o"],
                           "lines": statement_lines(fields.get("S")), "count": 0}
        merged[key]["count"] += count
    return list(merged.values())


# ============================================================================
# Exclusions
# ============================================================================

def read_exclusions(paths):
    """Each line holds: file | point kind | text on the point's line | reason."""
    exclusions = []
    for path in paths:
        try:
            text = pathlib.Path(path).read_text()
        except OSError as error:
            raise Failure(f"{path}: cannot be read ({error})")
        for number, line in enumerate(text.splitlines(), start=1):
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            parts = [part.strip() for part in line.split("|")]
            if len(parts) != 4 or not all(parts):
                raise Failure(f"{path}:{number}: needs file | kind | text | reason, all four given")
            file, kind, text, reason = parts
            exclusions.append({"where": f"{path}:{number}", "file": file, "kind": kind, "text": text,
                               "reason": reason, "points": []})
    return exclusions


class Sources:
    def __init__(self):
        self.files = {}

    def line(self, file, number):
        if file not in self.files:
            try:
                self.files[file] = pathlib.Path(file).read_text().splitlines()
            except OSError:
                raise Failure(f"{file}: named by the coverage data, but cannot be read")
        lines = self.files[file]
        return lines[number - 1] if 0 < number <= len(lines) else ""


def apply_exclusions(points, exclusions, sources):
    kept = []
    for point in points:
        text = sources.line(point["file"], point["line"])
        matches = [exclusion for exclusion in exclusions if exclusion["file"] == point["file"]
                   and exclusion["kind"] == point["kind"] and exclusion["text"] in text]
        for exclusion in matches:
            exclusion["points"].append(point)
        if not matches:
            kept.append(point)
    faults = []
    for exclusion in exclusions:
        if not exclusion["points"]:
            faults.append(f"{exclusion['where']}: the exclusion matches no coverage point")
        for point in exclusion["points"]:
            if point["count"]:
                faults.append(f"{exclusion['where']}: the excluded point {point['file']}:{point['line']} "
                              f"{point['kind']} was reached {point['count']} times")
    return kept, faults


# ============================================================================
# Figures
# ============================================================================

def figures(points):
    """(hit, total) of lines and of branch arms. A line is hit when any point
    that holds it was reached."""
    lines = {}
    for point in points:
        for line in point["lines"]:
            key = (point["file"], line)
            lines[key] = lines.get(key, False) or point["count"] > 0
    arms = [point for point in points if point["kind"] in ARM_KINDS]
    return (sum(lines.values()), len(lines)), (sum(arm["count"] > 0 for arm in arms), len(arms))


def percent(pair):
    hit, total = pair
    return 100.0 * hit / total if total else 0.0


def cell(pair):
    hit, total = pair
    if not total:
        return f"{'-':>19}"
    return f"{hit:>5} / {total:<5} {percent(pair):5.1f}%"


def in_folders(file, folders):
    return any(file.startswith(folder.rstrip("/") + "/") for folder in folders)


# ============================================================================
# Build and runs
# ============================================================================

def build(design, extra, out, jobs):
    files = extra + design["files"] + design["bench"]["files"]

    # Points only in the design, so that the bench's own code runs at full speed
    rules = out / "coverage.vlt"
    rules.write_text("`verilator_config\n" + "".join(
        f'coverage_off -file "{name}"\n' for name in files if name in extra or name in design["bench"]["files"]))

    # The decoder bench's stimulus becomes one function of about a million
    # lines, which the compiler takes over 15 minutes to optimize, so the
    # model is compiled without optimization.
    command = ["verilator", "--binary", "--timing", "--coverage-line", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--timescale", "1ns/1ps", "-j", str(jobs), "--output-split-cfuncs", "1000",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_GLOBAL=-O1", "--top-module", design["bench"]["top"],
               "--Mdir", str(out / "obj"), "-o", "bench", str(rules)] + files
    (out / "build.cmd").write_text(" ".join(command) + "\n")
    with open(out / "build.log", "w") as log:
        try:
            process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        except OSError as error:
            raise Failure(f"the bench did not build ({error})")
        try:
            status = process.wait(timeout=BUILD_SECONDS)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise Failure(f"the bench build ran past {BUILD_SECONDS} s, see {out / 'build.log'}")
    if status != 0:
        raise Failure(f"the bench did not build, see {out / 'build.log'}")


def run_one(out, number, plusargs, period, timeout):
    data = out / f"run{number}.dat"
    data.unlink(missing_ok=True)
    command = [str(out / "obj" / "bench")] + plusargs.split() \
        + [f"+period_ns={period}", f"+verilator+coverage+file+{data}"]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
        text, status = result.stdout + result.stderr, result.returncode
    except subprocess.TimeoutExpired:
        text, status = f"stopped after {timeout} s\n", None
    (out / f"run{number}.log").write_text(text)

    verdicts = [line.strip() for line in text.splitlines() if line.startswith("BENCH ")]
    passed = status == 0 and bool(verdicts) and verdicts[-1] == "BENCH PASS" \
        and not any(line.startswith("BENCH FAIL") for line in verdicts)
    if status is None:
        verdict = "TIMEOUT"
    elif passed:
        verdict = "PASS"
    else:
        verdict = "FAIL"
    return {"number": number, "plusargs": plusargs, "passed": passed, "verdict": verdict, "data": data,
            "log": out / f"run{number}.log"}


def run_all(design, out, jobs, period, timeout):
    plusargs = design["bench"].get("plusargs") or []
    if not plusargs:
        raise Failure("the design lists no bench runs")
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = [pool.submit(run_one, out, number, entry, period, timeout)
                   for number, entry in enumerate(plusargs)]
        return [future.result() for future in futures]


def merge(data_files, out):
    merged = out / "merged.dat"
    merged.unlink(missing_ok=True)
    result = subprocess.run(["verilator_coverage", "--write", str(merged)] + [str(name) for name in data_files],
                            capture_output=True, text=True)
    if result.returncode != 0 or not merged.exists():
        raise Failure(f"the runs' coverage could not be merged: {result.stderr.strip()[:200]}")
    annotated = subprocess.run(["verilator_coverage", "--annotate", str(out / "annotated"),
                                "--annotate-min", "1", str(merged)], capture_output=True, text=True)
    if annotated.returncode != 0:
        raise Failure(f"the merged coverage could not be annotated: {annotated.stderr.strip()[:200]}")
    return merged


# ============================================================================
# Report
# ============================================================================

def report(level, points, judged, groups, runs, excluded, sources):
    judged_points = [point for point in points if in_folders(point["file"], judged)]
    if not judged_points:
        raise Failure(f"no coverage points in {' '.join(judged)}")
    lines, arms = figures(judged_points)
    if not lines[0] and not arms[0]:
        raise Failure(f"no coverage point in {' '.join(judged)} was reached")
    faults = [f"{level}: {name} at {percent(pair):.1f}%, below {BAR:.0f}%"
              for name, pair in (("lines", lines), ("branches", arms)) if percent(pair) < BAR]

    text = [f"Coverage of {level} from {len(runs)} bench runs", ""]
    if runs:
        text.append(f"{'run':<5}{'result':<9}plusargs")
        text += [f"{run['number']:<5}{run['verdict']:<9}{run['plusargs']}" for run in runs]
        text.append("")
    text.append(f"{'module':<30}{'lines':>19}   {'branches':>19}")
    for file in sorted({point["file"] for point in points}):
        line_pair, arm_pair = figures([point for point in points if point["file"] == file])
        text.append(f"{pathlib.Path(file).stem:<30}{cell(line_pair)}   {cell(arm_pair)}")
    text.append("")
    text.append(f"{'judged ' + ' '.join(judged):<30}{cell(lines)}   {cell(arms)}")
    for name, folders in groups:
        members = [point for point in points if in_folders(point["file"], folders)]
        if members:
            line_pair, arm_pair = figures(members)
            text.append(f"{'measured ' + name:<30}{cell(line_pair)}   {cell(arm_pair)}")
    text.append(f"{excluded} points excluded")

    uncovered = []
    for point in sorted(points, key=lambda item: (item["file"], item["line"], item["column"], item["kind"])):
        if not point["count"]:
            where = f"{point['file']}:{point['line']}:{point['column']}"
            uncovered.append(f"{where:<42} {point['kind']:<10} {sources.line(point['file'], point['line']).strip()}")
    return text, uncovered, faults


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("--design", help="design JSON whose bench is built and run")
    parser.add_argument("--data", nargs="+", help="coverage files to judge in place of a build and runs")
    parser.add_argument("--judge", nargs="+", required=True, help="RTL folders held to the bar")
    parser.add_argument("--group", action="append", default=[], metavar="NAME=FOLDER",
                        help="RTL folder measured and shown, but not judged")
    parser.add_argument("--exclude", nargs="+", required=True, help="lists of excluded points with reasons")
    parser.add_argument("--extra", action="append", default=[], help="models built ahead of the design")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--period-ns", default="0.7143")
    parser.add_argument("--timeout", type=int, default=300, help="seconds allowed for one run")
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for name in ("coverage.txt", "uncovered.txt"):
        (out / name).unlink(missing_ok=True)

    faults = []
    text = []
    try:
        exclusions = read_exclusions(args.exclude)
        runs = []
        if args.data:
            data_files = [pathlib.Path(name) for name in args.data]
        elif args.design:
            design = json.loads(pathlib.Path(args.design).read_text())
            print(f"coverage: building the bench of {args.level} in {out}", flush=True)
            build(design, args.extra, out, args.jobs)
            runs = run_all(design, out, args.jobs, args.period_ns, args.timeout)
            data_files = [run["data"] for run in runs if run["data"].exists()]
            for run in runs:
                if not run["passed"]:
                    faults.append(f"run {run['number']} ({run['plusargs']}) did not pass, see {run['log']}")
                if not run["data"].exists():
                    faults.append(f"run {run['number']} ({run['plusargs']}) wrote no coverage file")
        else:
            raise Failure("give --design or --data")
        if not data_files:
            raise Failure("no coverage files")

        # Each file alone first, so that an empty or broken one fails by name
        for name in data_files:
            if not any(count for fields, count in read_points(name)):
                raise Failure(f"{name}: every point has a zero count")
        merged = merge(data_files, out) if args.design or len(data_files) > 1 else data_files[0]

        groups = [tuple(item.split("=", 1)) for item in args.group]
        measured = args.judge + [folder for name, folder in groups]
        points = [point for point in merge_instances(read_points(merged)) if in_folders(point["file"], measured)]
        sources = Sources()
        points, exclusion_faults = apply_exclusions(points, exclusions, sources)
        faults += exclusion_faults
        excluded = len({id(point) for exclusion in exclusions for point in exclusion["points"]})
        text, uncovered, level_faults = report(args.level, points, args.judge,
                                               [(name, [folder]) for name, folder in groups], runs, excluded, sources)
        faults += level_faults
        (out / "uncovered.txt").write_text("".join(f"{line}\n" for line in uncovered))
    except Failure as failure:
        faults.append(str(failure))

    text += [f"FAIL  {fault}" for fault in faults]
    text.append(f"coverage of {args.level}: {'FAIL' if faults else 'PASS'}")
    (out / "coverage.txt").write_text("\n".join(text) + "\n")
    print("\n".join(text))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
