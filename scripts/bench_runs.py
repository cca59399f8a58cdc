#!/usr/bin/env python3
# ============================================================================
# bench_runs.py : build and run a design's bench outside sign-off
# ============================================================================
"""Builds the bench of a design JSON with Verilator, with some RTL files
replaced, runs every plusargs entry and fails unless each ends in BENCH PASS."""

import argparse
import json
import pathlib
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("--out", required=True)
    parser.add_argument("--replace", action="append", default=[], metavar="OLD=NEW")
    parser.add_argument("--extra", action="append", default=[])
    parser.add_argument("--period-ns", default="0.7143")
    parser.add_argument("--run", action="append", default=[], metavar="PLUSARGS",
                        help="a further run beside those of the design JSON")
    args = parser.parse_args()

    design = json.loads(pathlib.Path(args.design).read_text())
    replace = dict(item.split("=", 1) for item in args.replace)
    for old in replace:
        if old not in design["files"]:
            sys.exit(f"bench_runs: {old} is not a file of {args.design}")
    files = [replace.get(name, name) for name in design["files"]]
    files = args.extra + files + design["bench"]["files"]

    # Build
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    build = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "--timescale", "1ns/1ps", "-j", "4", "--top-module", design["bench"]["top"],
             "--Mdir", str(out / "obj"), "-o", "bench"] + files
    with open(out / "build.log", "w") as log:
        if subprocess.call(build, stdout=log, stderr=subprocess.STDOUT) != 0:
            sys.exit(f"bench_runs: the bench did not build, see {out / 'build.log'}")

    # Runs
    passed = 0
    failed = 0
    for number, plusargs in enumerate(design["bench"]["plusargs"] + args.run):
        command = [str(out / "obj" / "bench")] + plusargs.split() + [f"+period_ns={args.period_ns}"]
        result = subprocess.run(command, capture_output=True, text=True, timeout=600)
        text = result.stdout + result.stderr
        (out / f"run{number}.log").write_text(text)
        verdicts = [line for line in text.splitlines() if line.startswith("BENCH ")]
        figures = [line for line in text.splitlines() if line.startswith("FIGURE ")]
        good = result.returncode == 0 and verdicts and verdicts[-1].strip() == "BENCH PASS" \
            and not any(line.startswith("BENCH FAIL") for line in verdicts)
        passed += good
        failed += not good
        print(f"{'PASS' if good else 'FAIL'}  {plusargs}  {' '.join(figures)}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
