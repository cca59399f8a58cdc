#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : scan shift simulation of a level's netlist
# ============================================================================
"""Shifts a walking one, a walking zero and a pseudo-random stream through
every scan chain of a netlist at once, and measures the length and inversion
of each chain against the chain list of the layout."""

import argparse
import pathlib
import random
import re
import shlex
import subprocess
import sys
import time

import numpy

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import kit_cells  # noqa: E402

PASS, FAIL, ERROR = 0, 1, 2

PACKAGE = "rtl/common/splicer_pkg.sv"
MODELS = ["rtl/models/fakeram7_256x256.sv", "rtl/models/fakeram7_128x64.sv",
          "rtl/models/fakeram7_64x256.sv"]
HARNESS = "tb/gate/scan_shift_tb.sv"

# Scan bus ranges of the top (Frame-Store Splicer Specification, section 8.3)
TOP_WIDTH = 54
ENCODER_FIRST = 10
DECODER_FIRST = 22
DECODER_CHAINS = 8

# Levels: the top module, the netlists it takes, the scan bus width and the
# chain lists with the first top bit of each
LEVELS = {
    "encoder": dict(top="encoder", netlists=["encoder"], width=12, stubs=[],
                    chains=[("encoder", 0)]),
    "decoder": dict(top="decoder", netlists=["decoder"], width=8, stubs=[],
                    chains=[("decoder", 0)]),
    "splicer": dict(top="splicer", netlists=["splicer"], width=TOP_WIDTH, stubs=["encoder", "decoder"],
                    chains=[("splicer", 0)]),
    "chip": dict(top="splicer", netlists=["splicer", "encoder", "decoder"], width=TOP_WIDTH, stubs=[],
                 chains=[("splicer", 0), ("encoder", ENCODER_FIRST)]
                 + [("decoder", DECODER_FIRST + DECODER_CHAINS * k) for k in range(4)]),
}

PARTITION_RTL = {"encoder": "rtl/encoder/encoder.sv", "decoder": "rtl/decoder/decoder.sv"}


class CannotRun(Exception):
    pass


# ----------------------------------------------------------------------------
# Chain lists
# ----------------------------------------------------------------------------

CHAIN_LINE = re.compile(r"chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] (\d+) flops\b")


def read_chains(path):
    """Returns the chains of a list as dicts with number, input, output and flop names."""
    path = pathlib.Path(path)
    if not path.is_file():
        raise CannotRun(f"no chain list at {path}")
    chains = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        if line.startswith("  ") and chains:
            chains[-1]["flops"].append(line.strip())
            continue
        match = CHAIN_LINE.match(line)
        if not match:
            raise CannotRun(f"{path}:{number}: line not understood: {line[:80]}")
        chain, scan_in, scan_out, count = (int(field) for field in match.groups())
        chains.append(dict(number=chain, input=scan_in, output=scan_out, listed=count, flops=[]))
    if not chains:
        raise CannotRun(f"{path} lists no chain")
    for chain in chains:
        if len(chain["flops"]) != chain["listed"]:
            raise CannotRun(f"{path}: chain {chain['number']} gives {chain['listed']} flops "
                            f"and names {len(chain['flops'])}")
    return chains


# ----------------------------------------------------------------------------
# Partition stubs for the top alone
# ----------------------------------------------------------------------------

PORT = re.compile(r"^\s*(input|output|inout)\s+logic\s*(\[[^\]]*\])?\s*(\w+)", re.M)


def stub_module(name, source):
    text = pathlib.Path(source).read_text()
    start = re.search(rf"^module\s+{name}\b", text, re.M)
    if not start:
        raise CannotRun(f"no module {name} in {source}")
    end = text.find("\n);", start.start())
    ports = PORT.findall(text[start.start():end])
    if not ports:
        raise CannotRun(f"no ports of {name} found in {source}")
    lines = [f"  {direction} wire {width + ' ' if width else ''}{port}" for direction, width, port in ports]
    return f"module {name}\n  import splicer_pkg::*;\n(\n" + ",\n".join(lines) + "\n);\nendmodule\n"


# ----------------------------------------------------------------------------
# Stimulus and analysis
# ----------------------------------------------------------------------------

def streams(bits, longest):
    """Input stream of every checked scan bit: a walking one, a walking zero
    and a pseudo-random part, each longer than the longest chain, then a
    random tail that carries the last bits out."""
    window = longest + 16
    result = {}
    for bit in bits:
        generator = random.Random(7919 * (bit + 1))
        walking_one = [1] + [0] * (window - 1)
        walking_zero = [0] + [1] * (window - 1)
        rest = [generator.getrandbits(1) for _ in range(window + longest)]
        result[bit] = numpy.array(walking_one + walking_zero + rest, dtype=numpy.int8)
    return result, window


def measure(sent, seen, shortest_window):
    """Returns (length, inversion) of the one delay at which seen[k] equals
    sent[k - length], inverted or not, for every k from length on, or None.
    seen[k] holds scan_out after rising edge k + 1, with 2 for an unknown."""
    cycles = len(sent)
    for length in range(1, cycles - shortest_window + 1):
        first = seen[length - 1]
        if first > 1:
            continue
        inversion = int(first ^ sent[0])
        received = seen[length - 1:]
        expected = sent[:cycles - length + 1] ^ inversion
        if numpy.array_equal(received[:32], expected[:32]) and numpy.array_equal(received, expected):
            return length, inversion
    return None


# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

def run(arguments):
    level = LEVELS[arguments.level]
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    build = pathlib.Path(arguments.build)

    overrides = dict(item.split("=", 1) for item in arguments.netlist)
    netlists = []
    for name in level["netlists"]:
        path = pathlib.Path(overrides.get(name, build / name / f"{arguments.stage}.v"))
        if not path.is_file():
            raise CannotRun(f"no netlist at {path}")
        netlists.append(path)

    # Chains and the top bits they use
    overrides = dict(item.split("=", 1) for item in arguments.chains)
    checked = []
    for name, first in level["chains"]:
        for chain in read_chains(overrides.get(name, build / name / "scan_chains.txt")):
            chain.update(list=name, bit_in=first + chain["input"], bit_out=first + chain["output"])
            if chain["bit_in"] >= level["width"] or chain["bit_out"] >= level["width"]:
                raise CannotRun(f"{name} chain {chain['number']} is outside the {level['width']}-bit scan bus")
            checked.append(chain)
    longest = max(chain["listed"] for chain in checked)

    # Simulation files
    library = out / "cells.v"
    defined = kit_cells.write_library(library)
    models = [pathlib.Path(model) for model in MODELS]
    extra = []
    if level["stubs"]:
        stubs = out / "partition_stubs.v"
        stubs.write_text("// generated by scripts/scan_shift.py, partitions as empty boxes\n"
                         + "".join(stub_module(name, PARTITION_RTL[name]) for name in level["stubs"]))
        extra += [pathlib.Path(PACKAGE), stubs]
    defined |= kit_cells.defined_modules(models + extra + netlists)
    physical, unknown = kit_cells.missing_cells(netlists, defined)
    if unknown:
        raise CannotRun(f"no model for {', '.join(unknown[:10])}")
    if physical:
        empty = out / "physical_cells.v"
        kit_cells.write_empty_modules(empty, physical)
        extra.append(empty)

    config = out / "scan_config.sv"
    config.write_text(f"`define SCAN_WIDTH {level['width']}\n`define SCAN_DUT {level['top']}\n"
                      + ("`define SCAN_TOP\n" if level["top"] == "splicer" else ""))
    files = [config, library, *models, *extra, *netlists, pathlib.Path(HARNESS)]
    file_list = out / "files.f"
    file_list.write_text("".join(f"{path.resolve()}\n" for path in files))

    sent, window = streams(sorted({chain["bit_in"] for chain in checked}), longest)
    cycles = len(next(iter(sent.values())))
    stream_file = out / "stream.hex"
    with open(stream_file, "w") as stream:
        for cycle in range(cycles):
            word = sum(int(bits[cycle]) << bit for bit, bits in sent.items())
            stream.write(f"{word:x}\n")

    trace_file = out / "trace.txt"
    trace_file.unlink(missing_ok=True)
    command = shlex.split(arguments.simulator.format(files=file_list, top="scan_shift_tb"))
    command += [f"+stream={stream_file}", f"+trace={trace_file}", f"+cycles={cycles}"]
    (out / "command.txt").write_text(shlex.join(command) + "\n")
    started = time.monotonic()
    with open(out / "sim.log", "w") as log:
        try:
            status = subprocess.call(command, stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"the simulation ran past {arguments.timeout} s, see {out / 'sim.log'}")
    seconds = time.monotonic() - started
    if status != 0:
        raise CannotRun(f"the simulator exited with {status}, see {out / 'sim.log'}")

    # Trace, one line for each rising edge, scan_out[0] last
    lines = trace_file.read_text().split() if trace_file.is_file() else []
    if len(lines) != cycles or any(len(line) != level["width"] or not set(line) <= set("01xzXZ")
                                   for line in lines):
        raise CannotRun(f"the trace has {len(lines)} lines of {cycles}, or a line not understood")
    table = numpy.array([[2 if char not in "01" else int(char) for char in reversed(line)] for line in lines],
                        dtype=numpy.int8)

    # Chains
    failures = 0
    rows = []
    for chain in checked:
        seen = table[:, chain["bit_out"]]
        listed = chain["listed"]
        unknown_after = int(numpy.count_nonzero(seen[listed - 1:] > 1))
        found = measure(sent[chain["bit_in"]], seen, window)
        length, inversion = found if found else (None, None)
        good = found is not None and length == listed and inversion == listed % 2 and unknown_after == 0
        failures += not good
        rows.append((chain, length, inversion, unknown_after, good))

    report = [f"scan shift of {arguments.level} at stage {arguments.stage}",
              f"netlists: {' '.join(str(path) for path in netlists)}",
              f"{len(checked)} chains, {cycles} shift cycles, longest listed chain {longest} flops, "
              f"simulation {seconds:.1f} s",
              "",
              f"{'':8} {'':>5} {'':>4} {'':>4} {'flops':>16} {'inversion':>16}",
              f"{'list':8} {'chain':>5} {'in':>4} {'out':>4} {'listed':>7} {'measured':>8} "
              f"{'listed':>7} {'measured':>8} {'X':>6}  result"]
    for chain, length, inversion, unknown_after, good in rows:
        report.append(f"{chain['list']:8} {chain['number']:>5} {chain['bit_in']:>4} {chain['bit_out']:>4} "
                      f"{chain['listed']:>7} {'none' if length is None else length:>8} "
                      f"{chain['listed'] % 2:>7} {'-' if inversion is None else inversion:>8} "
                      f"{unknown_after:>6}  {'pass' if good else 'FAIL'}")
    report += ["", f"SCAN SHIFT {'PASS' if failures == 0 else 'FAIL'}: {len(checked) - failures} of "
               f"{len(checked)} chains as listed"]
    text = "\n".join(report) + "\n"
    (out / "report.txt").write_text(text)
    sys.stdout.write(text)
    return PASS if failures == 0 else FAIL


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("--stage", default="final", help="netlist build/LEVEL/STAGE.v")
    parser.add_argument("--build", default="build")
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulator", required=True,
                        help="command line with {files} for the file list and {top} for the harness")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds")
    parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=PATH")
    parser.add_argument("--chains", action="append", default=[], metavar="LEVEL=PATH")
    arguments = parser.parse_args()
    try:
        return run(arguments)
    except CannotRun as error:
        print(f"scan_shift: {error}")
        print("SCAN SHIFT FAIL: the check could not run")
        return ERROR


if __name__ == "__main__":
    sys.exit(main())
