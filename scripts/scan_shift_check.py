#!/usr/bin/env python3
"""Shift simulation of every scan chain of a netlist against the chain file."""

import argparse
import os
import random
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
HARNESS = ROOT / "tests" / "scan" / "scan_shift_tb.sv"
CELL_SUFFIX = re.compile(r"_ASAP7_75t_(\w+)$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)")
PLAIN_IDENTIFIER = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


class CheckError(Exception):
    pass


def read_chains(path):
    chains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 6:
            raise CheckError(f"{path}:{number}: expected 6 tab-separated fields, found {len(fields)}")
        chain, index, instance, polarity, clock, kind = fields
        if kind not in ("flop", "lockup") or polarity not in ("0", "1"):
            raise CheckError(f"{path}:{number}: kind {kind!r} or polarity {polarity!r} is unknown")
        if not (chain.isdigit() and index.isdigit()):
            raise CheckError(f"{path}:{number}: chain {chain!r} and index {index!r} must be numbers")
        chains.setdefault(int(chain), []).append(
            {"index": int(index), "instance": instance, "polarity": int(polarity), "clock": clock, "kind": kind})

    if not chains:
        raise CheckError(f"{path}: no chain elements")
    if sorted(chains) != list(range(len(chains))):
        raise CheckError(f"{path}: chains {sorted(chains)} are not numbered from 0 without gaps")

    # Polarity
    # Each flop inverts and a lockup latch passes its input on, so the file must agree
    # with itself before it can predict anything.
    for chain, elements in chains.items():
        polarity = 0
        for position, element in enumerate(elements):
            if element["index"] != position:
                raise CheckError(f"{path}: chain {chain} has index {element['index']} at position {position}")
            if element["kind"] == "flop":
                polarity ^= 1
            if element["polarity"] != polarity:
                raise CheckError(f"{path}: chain {chain} index {position} has polarity {element['polarity']}, "
                                 f"but the elements before it give {polarity}")
        if not any(element["kind"] == "flop" for element in elements):
            raise CheckError(f"{path}: chain {chain} holds no flop")
    return chains


def unescape(name):
    return name[1:].strip() if name.startswith("\\") else name


def read_netlist(path, top):
    text = Path(path).read_text()
    header = re.search(r"^\s*module\s+" + re.escape(top) + r"\s*\((.*?)\);(.*?)^\s*endmodule", text, re.S | re.M)
    if not header:
        raise CheckError(f"{path}: no module {top}")
    body = header.group(2)

    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        for name in names.split(","):
            name = unescape(name.strip())
            width = abs(int(msb) - int(lsb)) + 1 if msb else 1
            ports[name] = (direction, msb, lsb, width)

    instances = {}
    for cell, name in re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", body, re.M):
        if cell in ("module", "input", "output", "wire", "assign", "reg"):
            continue
        instances[unescape(name)] = cell
    return ports, instances


def check_structure(chains, ports, instances, args):
    for port in (args.scan_in, args.scan_out):
        if port not in ports:
            raise CheckError(f"netlist: no port {port}")
    for port in (args.scan_in, args.scan_out):
        if ports[port][3] != len(chains):
            raise CheckError(f"netlist: {port} has {ports[port][3]} bits for {len(chains)} chains")
    for port in args.clocks + [args.test_mode, args.scan_enable]:
        if port not in ports or ports[port][0] != "input":
            raise CheckError(f"netlist: no input port {port}")

    listed = set()
    for chain, elements in chains.items():
        for element in elements:
            name = element["instance"]
            cell = instances.get(name)
            if cell is None:
                raise CheckError(f"chain {chain} index {element['index']}: {name} is not in the netlist")
            wanted = ("SDF",) if element["kind"] == "flop" else ("DLL", "DHL")
            if not cell.startswith(wanted):
                raise CheckError(f"chain {chain} index {element['index']}: {name} is a {cell}, not a {element['kind']}")
            if name in listed:
                raise CheckError(f"chain {chain}: {name} is listed twice")
            listed.add(name)

    unlisted = sorted(name for name, cell in instances.items() if cell.startswith("SDF") and name not in listed)
    if unlisted:
        raise CheckError(f"{len(unlisted)} scan flops of the netlist are in no chain, e.g. {unlisted[:5]}")
    plain = sorted(name for name, cell in instances.items() if cell.startswith("DFF"))
    if plain:
        raise CheckError(f"{len(plain)} flops of the netlist have no scan input, e.g. {plain[:5]}")


# Cell models
# The kit's models exist for RVT alone. Every other threshold voltage that the netlist
# uses gets a copy under its own names in the work folder. Flops and latches get an
# output delay of 10 ps there, because without one a flop behind a deeper branch of
# the zero-delay clock tree would take its neighbour's new value.
def write_cell_models(cells_dir, instances, work):
    sources = sorted(Path(cells_dir).glob("asap7sc7p5t_*_RVT_TT_*.v")) + [Path(cells_dir) / "empty.v"]
    for source in sources:
        if not source.is_file():
            raise CheckError(f"no cell models at {source}")
    text = "\n".join(source.read_text() for source in sources)

    def delay_outputs(match):
        module = match.group(0)
        if SEQUENTIAL.match(match.group(1)):
            module = re.sub(r"\bbuf\s*\(\s*(QN?)\s*,", r"buf #0.01 (\1,", module)
        return module

    text = re.sub(r"^module\s+(\w+).*?^endmodule", delay_outputs, text, flags=re.S | re.M)

    suffixes = {"R"}
    for cell in instances.values():
        match = CELL_SUFFIX.search(cell)
        if match:
            suffixes.add(match.group(1))
    files = []
    for suffix in sorted(suffixes):
        path = work / f"cells_{suffix}.v"
        path.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", text))
        files.append(path)
    return files


def write_dut(path, chains, ports, args, files, cycles):
    lines = [
        f"localparam int CHAINS = {len(chains)};",
        f"localparam int CYCLES = {cycles};",
    ]
    for name in ("stimulus", "expected", "checked", "result"):
        lines.append(f'localparam string {name.upper()}_FILE = "{files[name]}";')
    lines.append("logic [CHAINS-1:0] scan_in_bits;")
    lines.append("logic [CHAINS-1:0] scan_out_bits;")

    for name, (direction, msb, lsb, width) in ports.items():
        vector = f"[{msb}:{lsb}] " if msb else ""
        lines.append(f"logic {vector}{reference(name)};")
    lines.append(f"{args.top} dut (.*);")

    for name, (direction, msb, lsb, width) in ports.items():
        if direction != "input":
            continue
        if name in args.clocks:
            value = "shift_clock"
        elif name in (args.test_mode, args.scan_enable):
            value = "1'b1"
        elif name == args.scan_in:
            value = "scan_in_bits"
        else:
            value = "'0"
        lines.append(f"assign {reference(name)} = {value};")
    lines.append(f"assign scan_out_bits = {reference(args.scan_out)};")

    lines.append("task automatic dump_state(int file);")
    for chain, elements in chains.items():
        for element in elements:
            if element["kind"] == "flop":
                lines.append(f'    $fwrite(file, "state {chain} {element["index"]} %b\\n", '
                             f'dut.{reference(element["instance"])}.QN);')
    lines.append("endtask")
    path.write_text("\n".join(lines) + "\n")


def reference(name):
    return name if PLAIN_IDENTIFIER.match(name) else f"\\{name} "


# Stimulus and prediction
# All zeros, then all ones, then random bits, each long enough to fill the longest
# chain. A chain of n flops shows at its output, just before edge t, the bit that
# entered before edge t - n, inverted if its last element has polarity 1.
def plan_shift(chains, seed):
    longest = max(sum(element["kind"] == "flop" for element in elements) for elements in chains.values())
    generator = random.Random(seed)
    cycles = 4 * longest + 4
    stimulus = {}
    for chain in chains:
        bits = [0] * (longest + 2) + [1] * (longest + 2)
        bits += [generator.randint(0, 1) for _ in range(cycles - len(bits))]
        stimulus[chain] = bits
    return cycles, stimulus


def write_memories(files, chains, stimulus, cycles):
    rows = {"stimulus": [], "expected": [], "checked": []}
    for cycle in range(cycles):
        bits = {"stimulus": [], "expected": [], "checked": []}
        for chain in sorted(chains, reverse=True):
            elements = chains[chain]
            length = sum(element["kind"] == "flop" for element in elements)
            bits["stimulus"].append(str(stimulus[chain][cycle]))
            if cycle >= length:
                bits["expected"].append(str(stimulus[chain][cycle - length] ^ elements[-1]["polarity"]))
                bits["checked"].append("1")
            else:
                bits["expected"].append("0")
                bits["checked"].append("0")
        for name in rows:
            rows[name].append("".join(bits[name]))
    for name, lines in rows.items():
        Path(files[name]).write_text("\n".join(lines) + "\n")


def predicted_state(elements, bits, cycles):
    state = {}
    position = 0
    for element in elements:
        if element["kind"] != "flop":
            continue
        position += 1
        state[element["index"]] = bits[cycles - position] ^ element["polarity"]
    return state


def judge(result_path, chains, stimulus, cycles):
    mismatches = {}
    states = {}
    ended = False
    for line in Path(result_path).read_text().splitlines():
        words = line.split()
        if words[:1] == ["mismatch"]:
            chain, cycle = int(words[1]), int(words[2])
            mismatches.setdefault(chain, []).append((cycle, words[3], words[4]))
        elif words[:1] == ["state"]:
            states[(int(words[1]), int(words[2]))] = words[3]
        elif words[:1] == ["end"]:
            ended = True
    if not ended:
        raise CheckError(f"{result_path} stops before its end line: the simulation did not finish")

    failed = []
    for chain, elements in chains.items():
        expected = predicted_state(elements, stimulus[chain], cycles)
        wrong = [index for index, value in expected.items() if states.get((chain, index)) != str(value)]
        if chain not in mismatches and not wrong:
            continue
        message = f"chain {chain}:"
        if chain in mismatches:
            cycle, got, want = mismatches[chain][0]
            message += (f" {len(mismatches[chain])} scan output bits wrong, the first at cycle {cycle}"
                        f" (got {got}, expected {want});")
        if wrong:
            first = min(wrong)
            name = elements[first]["instance"]
            previous = next((element["instance"] for element in reversed(elements[:first])), "the scan input")
            message += (f" {len(wrong)} flops off their predicted state, the first at index {first} ({name}),"
                        f" so the chain breaks between {previous} and it")
        else:
            message += " every flop holds its predicted state, so the break lies after the last flop"
        failed.append(message)
    return failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="Verilog netlist with the stitched chains")
    parser.add_argument("--chains", required=True, help="chain file written by the stitching step")
    parser.add_argument("--simulator", required=True,
                        help="command line with {files} for the file list and {top} for the harness module")
    parser.add_argument("--models", nargs="*", default=[], help="models of macros in the netlist")
    parser.add_argument("--cells", default=None, help="folder of the kit's cell models")
    parser.add_argument("--work", required=True, help="folder for the generated files and the log")
    parser.add_argument("--top", default="chest")
    parser.add_argument("--clocks", nargs="+", default=["clk", "pclk"])
    parser.add_argument("--test-mode", default="test_mode")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for the simulation")
    args = parser.parse_args()

    try:
        for path in [args.netlist, args.chains, HARNESS] + args.models:
            if not Path(path).is_file():
                raise CheckError(f"missing file {path}")
        cells = args.cells
        if cells is None:
            if "FLOW_HOME" not in os.environ:
                raise CheckError("FLOW_HOME is not set and --cells is not given")
            cells = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "verilog" / "stdcell"

        chains = read_chains(args.chains)
        ports, instances = read_netlist(args.netlist, args.top)
        check_structure(chains, ports, instances, args)

        work = Path(args.work).resolve()
        work.mkdir(parents=True, exist_ok=True)
        files = {name: work / f"{name}.mem" for name in ("stimulus", "expected", "checked")}
        files["result"] = work / "result.txt"
        if files["result"].exists():
            files["result"].unlink()

        cycles, stimulus = plan_shift(chains, args.seed)
        write_memories(files, chains, stimulus, cycles)
        models = write_cell_models(cells, instances, work)
        write_dut(work / "scan_shift_dut.svh", chains, ports, args, files, cycles)
        file_list = work / "files.f"
        sources = models + [Path(path).resolve() for path in args.models]
        sources += [Path(args.netlist).resolve(), HARNESS]
        file_list.write_text(f"+incdir+{work}\n" + "\n".join(str(path) for path in sources) + "\n")

        # Simulation
        try:
            command = shlex.split(args.simulator.format(files=file_list, top="scan_shift_tb"))
        except (KeyError, IndexError, ValueError) as error:
            raise CheckError(f"the simulator command {args.simulator!r} can't be filled in: {error}")
        log = work / "simulation.log"
        try:
            with open(log, "w") as output:
                run = subprocess.run(command, cwd=work, stdout=output, stderr=subprocess.STDOUT,
                                     timeout=args.timeout)
        except FileNotFoundError:
            raise CheckError(f"the simulator {command[0]} is not installed")
        except subprocess.TimeoutExpired:
            raise CheckError(f"the simulation ran over {args.timeout} s; log in {log}")

        tail = "\n".join(log.read_text().splitlines()[-20:])
        if not files["result"].is_file():
            raise CheckError(f"the simulator ended with {run.returncode} and wrote no result; log in {log}:\n{tail}")
        failed = judge(files["result"], chains, stimulus, cycles)
        if run.returncode != 0 and not failed:
            raise CheckError(f"the simulator ended with {run.returncode}; log in {log}:\n{tail}")
    except CheckError as error:
        print(f"scan shift check FAILED: {error}")
        return 1

    flops = sum(element["kind"] == "flop" for elements in chains.values() for element in elements)
    for message in failed:
        print(f"scan shift check: {message}")
    print(f"scan shift check: {len(chains)} chains, {flops} flops, {cycles} shift cycles, log in {log}")
    print(f"{len(chains) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
