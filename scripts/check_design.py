#!/usr/bin/env python3
# ============================================================================
# check_design.py : design JSONs against the RTL folders and run lists
# ============================================================================
"""Check that each design JSON lists every RTL file of its level and the bench runs of its run list."""

import argparse
import glob
import json
import sys

# Level, design JSON, RTL folders, run list
LEVELS = [
    ("splicer", "design.json", ["rtl/common", "rtl/encoder", "rtl/decoder", "rtl/top"], "tb/runs.txt"),
    ("encoder", "designs/encoder.json", ["rtl/encoder"], "tb/encoder_runs.txt"),
    ("decoder", "designs/decoder.json", ["rtl/decoder"], "tb/decoder_runs.txt"),
]


def run_list(path):
    try:
        with open(path) as stream:
            return [line.strip() for line in stream if line.strip() and not line.lstrip().startswith("#")]
    except FileNotFoundError:
        return None


def main():
    argparse.ArgumentParser(description=__doc__).parse_args()
    faults = []
    for level, path, folders, runs_path in LEVELS:
        with open(path) as stream:
            design = json.load(stream)
        listed = set(design["files"]) | set(design["bench"]["files"])
        present = {name for folder in folders for name in glob.glob(f"{folder}/*.sv")}
        faults += [f"{path}: {name} is not listed" for name in sorted(present - listed)]
        faults += [f"{path}: {name} does not exist" for name in sorted(listed) if not glob.glob(name)]
        runs = run_list(runs_path)
        if runs is not None and runs != design["bench"].get("plusargs"):
            faults.append(f"{path}: the bench runs differ from {runs_path}")
        print(f"{level:<8} {len(design['files'])} RTL files, {len(design['bench'].get('plusargs', []))} bench runs"
              + ("" if runs is not None else f" ({runs_path} not present)"))
    for fault in faults:
        print(f"FAIL  {fault}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
