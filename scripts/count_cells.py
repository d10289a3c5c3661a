#!/usr/bin/env python3
"""Count the standard cells of a flat gate netlist by unit and by threshold voltage, with each unit's SLVT cells."""
import argparse
import collections
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
MACRO_OUTPUTS = re.compile(r"^(rd_out|rdata_out)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+\s|[\w$\[\]./]+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
FLAVOR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
FILLER = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def read_netlist(path):
    with open(path) as netlist:
        text = re.sub(r"/\*.*?\*/|//[^\n]*", "", netlist.read(), flags=re.S)
    cells = {}
    for statement in text.split(";"):
        match = INSTANCE.match(statement)
        if not match or match.group(1) in KEYWORDS:
            continue
        cell = {"master": match.group(1), "inputs": [], "outputs": []}
        for pin, net in CONNECTION.findall(match.group(3)):
            side = "outputs" if pin in OUTPUT_PINS or MACRO_OUTPUTS.match(pin) else "inputs"
            cell[side].append(net.strip())
        cells[match.group(2).lstrip("\\").strip()] = cell
    return cells


def unit_of_name(name):
    head = name.split("/")[0]
    return head if "/" in name else "top"


def assign_units(cells):
    loads = collections.defaultdict(list)
    for name, cell in cells.items():
        for net in cell["inputs"]:
            loads[net].append(name)
    # A gate with a made-up name (_1234_) takes the unit of the first named cell that
    # its output reaches, so logic counts with the registers it feeds.
    units = {name: unit_of_name(name) for name in cells if not name.startswith("_")}

    def resolve(start):
        stack = [start]
        visiting = {start}
        while stack:
            name = stack[-1]
            if name in units:
                stack.pop()
                continue
            pending = None
            found = None
            for net in cells[name]["outputs"]:
                for load in loads.get(net, []):
                    if load in units:
                        found = units[load]
                        break
                    if load not in visiting:
                        pending = load
                if found:
                    break
            if found or pending is None:
                units[name] = found or "top"
                stack.pop()
            else:
                visiting.add(pending)
                stack.append(pending)
        return units[start]

    for name in cells:
        if name not in units:
            resolve(name)
    return units


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("-o", "--output", help="report file (default: standard output)")
    args = parser.parse_args()

    cells = {name: cell for name, cell in read_netlist(args.netlist).items()
             if not FILLER.match(cell["master"])}
    if not cells:
        sys.exit(f"{args.netlist}: no cells found")
    units = assign_units(cells)

    by_unit = collections.Counter()
    slvt_by_unit = collections.Counter()
    flavors = collections.Counter()
    registers = 0
    macros = 0
    for name, cell in cells.items():
        match = FLAVOR.search(cell["master"])
        # Macros are counted apart, as sign-off counts synthesized cells.
        if not match:
            macros += 1
            continue
        by_unit[units[name]] += 1
        slvt_by_unit[units[name]] += match.group(1) == "SL"
        flavors[match.group(1)] += 1
        registers += cell["master"].startswith(("DFF", "SDF"))

    total = sum(by_unit.values())
    if not total:
        sys.exit(f"{args.netlist}: no standard cells found")
    lines = [f"{'unit':<28} {'cells':>8} {'SLVT':>8}"]
    lines += [f"{unit:<28} {count:>8} {slvt_by_unit[unit]:>8}" for unit, count in sorted(by_unit.items())]
    lines += [f"{'standard cells':<28} {total:>8}", f"{'macros':<28} {macros:>8}",
              f"{'registers':<28} {registers:>8}", ""]
    for flavor in ("L", "R", "SL"):
        share = 100.0 * flavors[flavor] / total
        lines.append(f"{flavor + 'VT cells':<28} {flavors[flavor]:>8} {share:6.1f} %")
    text = "\n".join(lines) + "\n"
    if args.output:
        with open(args.output, "w") as report:
            report.write(text)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
