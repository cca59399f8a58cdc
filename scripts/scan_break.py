#!/usr/bin/env python3
# ============================================================================
# scan_break.py : netlist copy with one scan connection broken
# ============================================================================
"""Applies a recipe from tests/cases/scan_broken to a copy of a level's
netlist, for the scan shift check to fail on."""

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from scan_shift import CannotRun, read_chains  # noqa: E402


def read_recipe(path):
    recipe = {"edits": []}
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if words[0] == "level" and len(words) == 2:
            recipe["level"] = words[1]
        elif words[0] == "bypass" and len(words) == 3:
            recipe["edits"].append(("bypass", int(words[1]), int(words[2])))
        elif words[0] == "swap" and len(words) == 5:
            recipe["edits"].append(("swap", *(int(word) for word in words[1:])))
        else:
            raise CannotRun(f"{path}:{number}: line not understood: {line}")
    if "level" not in recipe or not recipe["edits"]:
        raise CannotRun(f"{path} needs a level and at least one edit")
    return recipe


def verilog_name(name):
    """Netlist spelling of an instance name from the chain list."""
    plain = name.replace("\\[", "[").replace("\\]", "]")
    if re.fullmatch(r"[A-Za-z_][\w$]*", plain):
        return plain
    return "\\" + plain + " "


def scan_input(text, instance):
    """Returns the span of the net name on the SI pin of an instance."""
    header = re.search(r"^\s*\w+\s+" + re.escape(verilog_name(instance)) + r"\s*\(", text, re.M)
    if not header:
        raise CannotRun(f"no instance {instance} in the netlist")
    end = text.find(");", header.end())
    pin = re.compile(r"\.SI\(\s*(\\\S+ |[^\s)]+)\s*\)").search(text, header.end(), end)
    if not pin:
        raise CannotRun(f"instance {instance} has no SI connection")
    return pin.span(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("recipe")
    parser.add_argument("--stage", default="final")
    parser.add_argument("--build", default="build")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        recipe = read_recipe(arguments.recipe)
        level = recipe["level"]
        netlist = pathlib.Path(arguments.build) / level / f"{arguments.stage}.v"
        if not netlist.is_file():
            raise CannotRun(f"no netlist at {netlist}")
        chains = {chain["number"]: chain["flops"]
                  for chain in read_chains(pathlib.Path(arguments.build) / level / "scan_chains.txt")}

        def flop(chain, position):
            if chain not in chains or not 1 <= position <= len(chains[chain]):
                raise CannotRun(f"chain {chain} has no flop {position}")
            return chains[chain][position - 1]

        # Net changes by instance, applied from the end of the text backward
        text = netlist.read_text()
        changes = {}
        broken = set()
        for edit in recipe["edits"]:
            if edit[0] == "bypass":
                _, chain, position = edit
                before = scan_input(text, flop(chain, position - 1))
                changes[flop(chain, position)] = text[before[0]:before[1]]
                broken.add(chain)
            else:
                _, chain_a, position_a, chain_b, position_b = edit
                span_a = scan_input(text, flop(chain_a, position_a))
                span_b = scan_input(text, flop(chain_b, position_b))
                changes[flop(chain_a, position_a)] = text[span_b[0]:span_b[1]]
                changes[flop(chain_b, position_b)] = text[span_a[0]:span_a[1]]
                broken.update({chain_a, chain_b})
        spans = sorted(((scan_input(text, instance), net) for instance, net in changes.items()), reverse=True)
        for (start, end), net in spans:
            text = text[:start] + net + text[end:]
    except CannotRun as error:
        print(f"scan_break: {error}")
        return 2

    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / f"{level}.v").write_text(text)
    (out / "broken.txt").write_text(f"level {level}\nchains {' '.join(str(chain) for chain in sorted(broken))}\n")
    print(f"scan_break: {len(changes)} scan inputs changed in chains "
          f"{', '.join(str(chain) for chain in sorted(broken))} of {level}, netlist {out / f'{level}.v'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
