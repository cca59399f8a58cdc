#!/usr/bin/env python3
# ============================================================================
# design_files.py : RTL file list of one design JSON
# ============================================================================
"""Print the RTL files of a design JSON, one a line."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="design.json or designs/NAME.json")
    parser.add_argument("--bench", action="store_true", help="list the bench files instead")
    arguments = parser.parse_args()

    with open(arguments.design) as stream:
        design = json.load(stream)
    files = design["bench"]["files"] if arguments.bench else design["files"]
    sys.stdout.write("".join(f"{name}\n" for name in files))


if __name__ == "__main__":
    main()
