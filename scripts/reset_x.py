#!/usr/bin/env python3
# ============================================================================
# reset_x.py : four-state reset simulation of one level
# ============================================================================
"""Runs a level's RTL from an all-X start through its reset and then checks
that no control output, and no descriptor read, is unknown."""

import argparse
import json
import pathlib
import shlex
import subprocess
import sys
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import kit_cells  # noqa: E402

PASS, FAIL, ERROR = 0, 1, 2

MODELS = ["rtl/models/fakeram7_256x256.sv", "rtl/models/fakeram7_128x64.sv",
          "rtl/models/fakeram7_64x256.sv"]

# Control outputs of each level (Frame-Store Splicer Interface, sections 2
# and 3). Data outputs are held to the same rule only while their valid is 1.
LEVELS = {
    "splicer": dict(
        design="design.json",
        harness="tb/gate/reset_x_splicer_tb.sv",
        control=[f"vin{port}_ready" for port in range(4)]
        + [f"vout{port}_valid" for port in range(4)]
        + [f"vout{port}_sof" for port in range(4)]
        + ["s_axi_awready", "s_axi_wready", "s_axi_bresp", "s_axi_bvalid",
           "s_axi_arready", "s_axi_rresp", "s_axi_rvalid", "axi_phase", "scan_out"],
        qualified={f"vout{port}_data": f"vout{port}_valid" for port in range(4)}
        | {"s_axi_rdata": "s_axi_rvalid"},
        active={"vout0_valid": 1, "s_axi_rvalid": 1}, returns=16, sweeps=8),
    "encoder": dict(
        design="designs/encoder.json",
        harness="tb/gate/reset_x_encoder_tb.sv",
        control=[f"vin{port}_ready" for port in range(4)]
        + ["wr_valid", "wr_row_done", "sts_stalled", "scan_out"],
        qualified={"wr_desc": "wr_valid", "wr_bank": "wr_valid", "wr_addr": "wr_valid",
                   "wr_row_input": "wr_row_done", "wr_row_index": "wr_row_done",
                   "wr_row_tag": "wr_row_done", "wr_row_last": "wr_row_done", "wr_data": "wr_valid"},
        active={"wr_valid": 72, "wr_row_done": 2}, returns=0, sweeps=0),
    "decoder": dict(
        design="designs/decoder.json",
        harness="tb/gate/reset_x_decoder_tb.sv",
        control=["rd_req_valid", "vout_valid", "vout_sof", "sts_overruns", "sts_retries",
                 "sts_latency", "sts_lanes", "scan_out"],
        qualified={"rd_req_desc": "rd_req_valid", "rd_req_bank": "rd_req_valid",
                   "rd_req_addr": "rd_req_valid", "vout_data": "vout_valid"},
        active={"rd_req_valid": 4, "vout_valid": 1}, returns=0, sweeps=0),
}

# Edges after the release of the reset at which the check starts. At the top
# the divider phase is set at the third edge after the release, since the
# toggle flop holds X until then in four states, and the register block sees
# its reset only from the following clk_axi edges. Its handshake outputs can
# first be 1 at edge 13 (Frame-Store Splicer Specification, section 8.2), so
# every output must be known from there on. A partition registers rst_n at
# its pin, and its outputs must be known by the release.
SETTLE = {"splicer": 13, "encoder": 0, "decoder": 0}


class CannotRun(Exception):
    pass


def known(value):
    return not set(value) - set("01")


def check_trace(path, level):
    """Returns the findings of a trace, and a few figures of the run."""
    settings = LEVELS[level]
    lines = pathlib.Path(path).read_text().splitlines() if pathlib.Path(path).is_file() else []
    if not lines or not lines[0].startswith("# cycle "):
        raise CannotRun(f"the trace {path} has no header")
    names = lines[0].split()[2:]
    for name in settings["control"] + list(settings["qualified"]) + list(settings["qualified"].values()):
        if name not in names:
            raise CannotRun(f"the trace has no output {name}")

    findings = []
    first_unknown = {}
    last_unknown = {}
    release = None
    start = None
    end = None
    cycles_checked = 0
    active = {name: 0 for name in settings["active"]}
    returns = 0
    sweeps = 0
    reads = 0
    for number, line in enumerate(lines[1:], 2):
        words = line.split()
        if words[0] == "event":
            kind, cycle = words[1], int(words[2])
            if kind == "release" and release is None:
                release = cycle
                start = cycle + SETTLE[level]
            elif kind == "return" and start is not None and cycle >= start:
                returns += 1
                if not known(words[4] + words[5]):
                    findings.append(f"cycle {cycle}: decoder {words[3]} read returns an unknown word")
            elif kind == "descriptors":
                sweeps += 1
                if words[4] != "0" or words[5] != "0":
                    findings.append(f"cycle {cycle}: bank {words[3]} holds {words[4]} and {words[5]} "
                                    f"descriptors with unknown bits in macros A and B after the clear")
            elif kind == "read":
                reads += 1
                if not known(words[4] + words[5]):
                    findings.append(f"cycle {cycle}: register read of 0x{words[3]} returns {words[4]} "
                                    f"response {words[5]}")
            elif kind == "end":
                end = cycle
            continue
        if len(words) != len(names) + 1:
            raise CannotRun(f"{path}:{number}: line not understood")
        cycle = int(words[0])
        values = dict(zip(names, words[1:]))
        if start is None or cycle < start:
            continue
        cycles_checked += 1
        for name in settings["active"]:
            active[name] += values[name] == "1"
        unknown = [name for name in settings["control"] if not known(values[name])]
        unknown += [name for name, valid in settings["qualified"].items()
                    if values[valid] == "1" and not known(values[name])]
        for name in unknown:
            first_unknown.setdefault(name, (cycle, values[name]))
            last_unknown[name] = cycle

    if release is None or end is None:
        raise CannotRun("the run did not reach its release and end events")
    if cycles_checked == 0:
        raise CannotRun("no cycle after the release was traced")
    for name, least in settings["active"].items():
        if active[name] < least:
            findings.append(f"{name} was 1 in {active[name]} cycles, at least {least} expected of this run")
    if returns < settings["returns"]:
        findings.append(f"{returns} read returns seen, at least {settings['returns']} expected")
    if sweeps < settings["sweeps"]:
        findings.append(f"{sweeps} descriptor sweeps seen, {settings['sweeps']} expected")
    for name, (cycle, value) in sorted(first_unknown.items(), key=lambda item: item[1][0]):
        findings.append(f"cycle {cycle}: {name} is {value}, {cycle - release} edges after the release, "
                        f"last unknown at cycle {last_unknown[name]}")
    figures = dict(release=release, start=start, end=end, checked=cycles_checked,
                   returns=returns, sweeps=sweeps, reads=reads, active=active)
    return findings, figures


def run(arguments):
    settings = LEVELS[arguments.level]
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    design = json.loads(pathlib.Path(settings["design"]).read_text())
    replace = dict(item.split("=", 1) for item in arguments.replace)
    for old in replace:
        if old not in design["files"]:
            raise CannotRun(f"{old} is not a file of {settings['design']}")
    sources = [pathlib.Path(replace.get(name, name)) for name in design["files"]]
    library = out / "cells.v"
    defined = kit_cells.write_library(library)
    models = [pathlib.Path(model) for model in MODELS]

    # A partition's netlist in place of its RTL. The top's harness reads
    # signals inside the RTL hierarchy, so the top runs on RTL only.
    if arguments.stage:
        if arguments.level == "splicer":
            raise CannotRun("the top's run reads its RTL hierarchy and has no netlist form")
        netlist = pathlib.Path(arguments.build) / arguments.level / f"{arguments.stage}.v"
        if not netlist.is_file():
            raise CannotRun(f"no netlist at {netlist}")
        sources = [netlist]
        physical, unknown = kit_cells.missing_cells(sources, defined | kit_cells.defined_modules(models))
        if unknown:
            raise CannotRun(f"no model for {', '.join(unknown[:10])}")
        if physical:
            empty = out / "physical_cells.v"
            kit_cells.write_empty_modules(empty, physical)
            sources.insert(0, empty)
    files = [library] + models + sources + [pathlib.Path(settings["harness"])]
    for path in files:
        if not path.is_file():
            raise CannotRun(f"no file {path}")
    file_list = out / "files.f"
    file_list.write_text("".join(f"{path.resolve()}\n" for path in files))

    trace_file = out / "trace.txt"
    trace_file.unlink(missing_ok=True)
    top = pathlib.Path(settings["harness"]).stem
    command = shlex.split(arguments.simulator.format(files=file_list, top=top)) + [f"+trace={trace_file}"]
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

    findings, figures = check_trace(trace_file, arguments.level)
    report = [f"four-state reset run of {arguments.level}"
              + (f", netlist of stage {arguments.stage}" if arguments.stage else ", RTL")
              + (f" with {', '.join(sorted(replace.values()))}" if replace else ""),
              f"reset released at edge {figures['release']}, checked from edge {figures['start']} "
              f"to {figures['end']} ({figures['checked']} cycles), simulation {seconds:.1f} s",
              f"{len(settings['control'])} control outputs, {len(settings['qualified'])} outputs "
              f"checked while valid, {figures['reads']} register reads, {figures['returns']} read returns, "
              f"{figures['sweeps']} descriptor sweeps",
              "cycles with " + ", ".join(f"{name} = 1: {count}" for name, count in figures["active"].items()),
              ""]
    report += findings
    report += [f"RESET X {'PASS' if not findings else 'FAIL'}: {len(findings)} unknown values found"]
    text = "\n".join(report) + "\n"
    (out / "report.txt").write_text(text)
    sys.stdout.write(text)
    return PASS if not findings else FAIL


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulator", required=True,
                        help="command line with {files} for the file list and {top} for the harness")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds")
    parser.add_argument("--stage", help="run on the netlist build/LEVEL/STAGE.v in place of the RTL")
    parser.add_argument("--build", default="build")
    parser.add_argument("--replace", action="append", default=[], metavar="OLD=NEW",
                        help="run with a changed copy of an RTL file")
    arguments = parser.parse_args()
    try:
        return run(arguments)
    except CannotRun as error:
        print(f"reset_x: {error}")
        print("RESET X FAIL: the check could not run")
        return ERROR


if __name__ == "__main__":
    sys.exit(main())
