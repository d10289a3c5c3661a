#!/usr/bin/env python3
"""Inputs, job file and verdict of the eqcheck run that proves a netlist against the RTL."""

import argparse
import glob
import json
import os
import re
import shutil
import sys


def fail(message):
    print(f"equiv: {message}", file=sys.stderr)
    sys.exit(1)


def quoted(value):
    return "'" + str(value).replace("'", "''") + "'"


def quoted_list(values):
    return "[" + ", ".join(quoted(value) for value in values) + "]"


# Netlist copy without the named output ports
# Each port becomes a wire of the same width, so its drivers stay in place and
# only the comparison point goes.
def remove_ports(text, top, ports):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        fail(f"no module {top} in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        fail(f"the netlist has no port {' '.join(missing)}")
    kept = [name for name in names if name not in ports]
    text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]

    for port in ports:
        declaration = re.compile(
            r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
        if count != 1:
            fail(f"no output declaration of {port} in the netlist")
    return text


def write_job(arguments):
    folder = os.path.realpath(arguments.folder)
    inputs = os.path.join(folder, "in")
    reference = os.path.join(inputs, "reference.v")
    for path in (reference, reference + ".boxes", arguments.netlist):
        if not os.path.isfile(path):
            fail(f"missing {path}")

    # Hints from the synthesis stages
    # The checker refuses a path through a symbolic link, so the stage folder is
    # given by its real path.
    stages = os.path.realpath(arguments.stages)
    if not os.path.isfile(os.path.join(stages, "ladder.txt")):
        fail(f"no synthesis stages in {arguments.stages}")

    # Work folders that a killed run left behind
    for stale in glob.glob(os.path.join(folder, "eqcheck.work.*")):
        shutil.rmtree(stale, ignore_errors=True)

    with open(arguments.netlist) as source:
        netlist = remove_ports(source.read(), arguments.top, arguments.remove_port)
    with open(os.path.join(inputs, "netlist.v"), "w") as target:
        target.write(netlist)

    constants = {}
    for item in arguments.constant:
        name, _, value = item.partition("=")
        if value not in ("0", "1"):
            fail(f"constant {item} is not NAME=0 or NAME=1")
        constants[name] = value
    for library in arguments.lib:
        if not os.path.isfile(library):
            fail(f"missing library {library}")

    # Job
    # Registers are matched by behaviour (mode replace), because the reference's
    # registers carry generated names and the inferred clock gates add latches. With
    # two clocks the pulse rule is off, so glitches and crossings are left to timing.
    # golden_x stays free, which is the stricter reading.
    lines = [
        "input_paths:",
        f"  - {quoted_list(['in/reference.v', 'in/reference.v.boxes'])}",
        f"  - {quoted_list(['in/netlist.v', 'in/reference.v.boxes'])}",
        f"verilog_design1_top: {quoted(arguments.top)}",
        f"verilog_design2_top: {quoted(arguments.top)}",
        f"liberty_files: {quoted_list(os.path.realpath(library) for library in arguments.lib)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted_list(arguments.clock)}",
    ]
    if len(arguments.clock) > 1:
        lines.append("control_rule: off")
    if constants:
        lines.append("constants: {" + ", ".join(f"{name}: {value}" for name, value in constants.items()) + "}")
    lines += [
        f"hints: {quoted_list([stages])}",
        f"threads: {arguments.threads}",
        f"budget_wall_s: {arguments.budget}",
        f"budget_rss_gb: {arguments.memory}",
        "report_json: report.json",
        "log_file: check.log",
    ]
    with open(os.path.join(folder, "job.yaml"), "w") as job:
        job.write("\n".join(lines) + "\n")


# Verdict
# Only exit 0 with an EQUIVALENT report passes. Exit 2 (no answer) can hide a real
# fault, and a time-out or crash leaves no report, so both fail.
def write_result(arguments):
    folder = arguments.folder
    result = os.path.join(folder, "result.txt")
    if os.path.exists(result):
        os.remove(result)

    report = {}
    try:
        with open(os.path.join(folder, "report.json")) as source:
            report = json.load(source)
    except (OSError, ValueError):
        pass
    verdict = report.get("verdict", "none")
    claim = report.get("claim", "")

    if arguments.status != 0 or verdict != "EQUIVALENT" or report.get("exit_code") != 0:
        print(f"equiv: eqcheck exit {arguments.status} after {arguments.seconds} s, verdict {verdict}")
        if arguments.status == 124:
            print("equiv: stopped by the time-out")
        for key in ("why", "reasons"):
            if report.get(key):
                print(f"equiv: {key}: {report[key]}")
        log = os.path.join(folder, "log.txt")
        if os.path.exists(log):
            with open(log) as source:
                print("".join(source.readlines()[-20:]), end="")
        print("equiv failed")
        sys.exit(1)

    counted = report.get("counted", {})
    rows = [
        ("netlist", arguments.netlist),
        ("verdict", verdict),
        ("claim", claim),
        ("outputs compared", counted.get("outputs_compared", "")),
        ("macro pins compared", counted.get("box_pins_compared", "")),
        ("seconds", arguments.seconds),
    ]
    with open(result + ".new", "w") as target:
        for name, value in rows:
            target.write(f"{name:<20} {value}\n")
    os.replace(result + ".new", result)
    print(f"equiv: {verdict} in {arguments.seconds} s")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    job = commands.add_parser("job")
    job.add_argument("--folder", required=True)
    job.add_argument("--netlist", required=True)
    job.add_argument("--stages", required=True)
    job.add_argument("--top", required=True)
    job.add_argument("--lib", action="append", default=[])
    job.add_argument("--clock", action="append", default=[])
    job.add_argument("--constant", action="append", default=[])
    job.add_argument("--remove-port", action="append", default=[])
    job.add_argument("--threads", type=int, default=4)
    job.add_argument("--budget", type=int, required=True)
    job.add_argument("--memory", type=int, default=16)

    result = commands.add_parser("result")
    result.add_argument("--folder", required=True)
    result.add_argument("--netlist", required=True)
    result.add_argument("--status", type=int, required=True)
    result.add_argument("--seconds", type=int, required=True)

    arguments = parser.parse_args()
    if arguments.command == "job":
        if not arguments.clock:
            fail("no clock given")
        write_job(arguments)
    else:
        write_result(arguments)


if __name__ == "__main__":
    main()
