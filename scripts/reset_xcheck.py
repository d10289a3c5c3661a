#!/usr/bin/env python3
"""Four-state reset simulation of the RTL or a netlist from an all-unknown state."""
import argparse
import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

import scan_shift_check

ROOT = Path(__file__).resolve().parent.parent
HARNESS = ROOT / "tests" / "reset_xcheck" / "reset_xcheck_tb.sv"
HARNESS_TOP = "reset_xcheck_tb"
KIT_CELL = re.compile(r"\b([A-Za-z]\w*_ASAP7_75t_(?:SL|L|R))\b")
END = re.compile(r"^XCHECK END checks=(\d+) failures=(\d+)\s*$", re.M)
MOST_SHOWN = 10


class CheckError(Exception):
    pass


def read_design(path):
    try:
        design = json.loads(Path(path).read_text())
    except (OSError, json.JSONDecodeError) as error:
        raise CheckError(f"can't read {path}: {error}")
    base = Path(path).resolve().parent
    files = design.get("files")
    if not isinstance(files, list) or not files:
        raise CheckError(f"{path} lists no RTL files under \"files\"")
    return design, base, [base / name for name in files]


# Macro models
# An entry of "macros" may name a model file, a macro whose model is
# rtl/macros/NAME.v, or a table with a "model" list.
def macro_models(design, base):
    models = []
    for entry in design.get("macros") or []:
        if isinstance(entry, dict):
            models += [base / name for name in entry.get("model", [])]
        elif isinstance(entry, str) and ("/" in entry or entry.endswith((".v", ".sv"))):
            models.append(base / entry)
        elif isinstance(entry, str):
            models.append(base / "rtl" / "macros" / f"{entry}.v")
        else:
            raise CheckError(f"can't read the macro entry {entry!r}")
    return models


def option_lines(design, base):
    lines = [f"+incdir+{base / folder}" for folder in design.get("inc") or []]
    defines = design.get("defines") or {}
    if isinstance(defines, dict):
        defines = [f"{name}={value}" if value is not None else name for name, value in defines.items()]
    lines += [f"+define+{define}" for define in defines]
    return lines


def judge(log_text, returncode):
    failures = re.findall(r"^XCHECK FAIL .*$", log_text, re.M)
    end = END.search(log_text)
    if not end:
        tail = "\n".join(log_text.splitlines()[-20:])
        raise CheckError(f"the simulation ended with {returncode} before its end line:\n{tail}")
    checks, counted = int(end.group(1)), int(end.group(2))
    if checks == 0:
        raise CheckError("the harness checked nothing")
    if counted == 0 and returncode != 0:
        raise CheckError(f"the simulator ended with {returncode}")
    return checks, counted, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", default=os.environ.get("SIMULATOR"),
                        help="command line with {files} for the file list and {top} for the harness module "
                             "(default: $SIMULATOR)")
    parser.add_argument("--design", default=str(ROOT / "design.json"), help="design description with the RTL files")
    parser.add_argument("--netlist", help="gate netlist to simulate in place of the RTL")
    parser.add_argument("--models", nargs="*", default=[], help="macro models beyond those of the design description")
    parser.add_argument("--cells", help="folder of the kit's cell models (default: the flow's asap7 platform)")
    parser.add_argument("--work", required=True, help="folder for the generated files and the log")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for the simulation")
    args = parser.parse_args()

    try:
        if not args.simulator:
            raise CheckError("no simulator command: give --simulator or set SIMULATOR")
        design, base, rtl_files = read_design(args.design)
        models = macro_models(design, base) + [Path(path).resolve() for path in args.models]
        sources = [Path(args.netlist).resolve()] if args.netlist else rtl_files
        for path in sources + models + [HARNESS]:
            if not path.is_file():
                raise CheckError(f"missing file {path}")

        cells = args.cells
        if cells is None:
            if "FLOW_HOME" not in os.environ:
                raise CheckError("FLOW_HOME is not set and --cells is not given")
            cells = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "verilog" / "stdcell"

        # Kit cell models
        if args.netlist:
            _, instances = scan_shift_check.read_netlist(args.netlist, design.get("top", "chest"))
        else:
            used = {cell for path in rtl_files for cell in KIT_CELL.findall(path.read_text())}
            instances = {cell: cell for cell in used}

        work = Path(args.work).resolve()
        work.mkdir(parents=True, exist_ok=True)
        cell_models = scan_shift_check.write_cell_models(cells, instances, work)

        file_list = work / "files.f"
        lines = option_lines(design, base) + [str(path) for path in cell_models + models + sources + [HARNESS]]
        file_list.write_text("\n".join(lines) + "\n")

        # Simulation
        try:
            command = shlex.split(args.simulator.format(files=file_list, top=HARNESS_TOP))
        except (KeyError, IndexError, ValueError) as error:
            raise CheckError(f"the simulator command {args.simulator!r} can't be filled in: {error}")
        log = work / "simulation.log"
        try:
            with open(log, "w") as output:
                run = subprocess.run(command, cwd=work, stdout=output, stderr=subprocess.STDOUT, timeout=args.timeout)
        except FileNotFoundError:
            raise CheckError(f"the simulator {command[0]} is not installed")
        except subprocess.TimeoutExpired:
            raise CheckError(f"the simulation ran over {args.timeout} s; log in {log}")
        checks, counted, failures = judge(log.read_text(errors="replace"), run.returncode)
    except (CheckError, scan_shift_check.CheckError, OSError) as error:
        print(f"reset X check FAILED: {error}")
        return 1

    subject = f"netlist {args.netlist}" if args.netlist else f"RTL of {args.design}"
    for line in failures[:MOST_SHOWN]:
        print(f"reset X check: {line}")
    if counted:
        print(f"reset X check FAILED: {counted} of {checks} checks failed on the {subject}; log in {log}")
        return 1
    print(f"reset X check passed: {checks} checks on the {subject}; log in {log}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
