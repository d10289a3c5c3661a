#!/usr/bin/env python3
"""Count the standard cells of despread, derotation and the lane by part."""
import argparse
import collections
import re
import sys

import count_cells

# Parts by instance path, first match wins. A register's path names its part, and a
# gate counts with the first named cell that its output reaches.
PARTS = [
    ("despread", "ramp rotators", r"u_despread/g_ramp\[\d\]\.g_chain\[\d\]\.u_ramp/"),
    ("despread", "ramp digits", r"u_despread/g_ramp\[\d\]\.u_digits/"),
    ("despread", "ramp phase tables", r"u_despread/(g_rom\[\d\]\.u_rom/|rom_phase)"),
    ("despread", "accumulators", r"u_despread/(acc_[iq]|g_stream)"),
    ("despread", "ramp input hold", r"u_despread/ramp_hold"),
    ("despread", "pilot fill and tone pipeline", r"u_despread/(tone_|pilot_center|g_fill)"),
    ("despread", "write words", r"u_despread/mem_wdata"),
    ("despread", "read words", r"u_despread/read_word"),
    ("despread", "port and control", r"u_despread/"),
    ("derotation", "rotators", r"u_derotate/g_rotator\[\d\]\.u_core/"),
    ("derotation", "digits", r"u_derotate/u_digits/"),
    ("derotation", "phase table", r"u_derotate/(u_rom/|phase\[)"),
    ("derotation", "read words", r"u_derotate/(read_word|read_pending)"),
    ("derotation", "write words", r"u_derotate/(write_word|first_tone)"),
    ("derotation", "port and control", r"u_derotate/"),
    ("lane", "W512 rotators", r"u_unit/g_rotator\[\d\]\.u_rotator/"),
    ("lane", "W512 phase tables", r"u_unit/(g_rotator\[\d\]\.u_table/|u_ctrl/rotator_phase)"),
    ("lane", "engine radix-2 stages", r"u_engine/g_lane\[\d\]\.u_(first|second)/"),
    ("lane", "engine 8-point combine", r"u_engine/g_lane\[\d\]\.u_combine/"),
    ("lane", "engine W32 and W16 twiddles", r"u_engine/(g_twiddle\[\d\]\.|lane_zero|rounded_zero|half_zero)"),
    ("lane", "engine 4-point stage and rescale", r"u_engine/(sum_|out_)"),
    ("lane", "engine control and tags", r"u_engine/"),
    ("lane", "transposers", r"u_unit/u_transpose_(in|out)/"),
    ("lane", "lane store ports", r"u_unit/u_store/"),
    ("lane", "buffer read register", r"u_unit/buffer_data"),
    ("lane", "control and window", r"u_unit/"),
]
PATTERNS = [(unit, part, re.compile(pattern)) for unit, part, pattern in PARTS]


def part_of(name):
    plain = name.replace("\\", "")
    for unit, part, pattern in PATTERNS:
        if pattern.search(plain):
            return unit, part
    return "rest of the block", plain.split("/")[0] if "/" in plain else "top"


def owners(cells):
    """Named cell that each cell counts with, as count_cells assigns units."""
    loads = collections.defaultdict(list)
    for name, cell in cells.items():
        for net in cell["inputs"]:
            loads[net].append(name)
    owner = {name: name for name in cells if not name.startswith("_")}
    for start in cells:
        if start in owner:
            continue
        stack = [start]
        visiting = {start}
        while stack:
            name = stack[-1]
            if name in owner:
                stack.pop()
                continue
            pending = None
            found = None
            for net in cells[name]["outputs"]:
                for load in loads.get(net, []):
                    if load in owner:
                        found = owner[load]
                        break
                    if load not in visiting:
                        pending = load
                if found:
                    break
            if found or pending is None:
                owner[name] = found or "top"
                stack.pop()
            else:
                visiting.add(pending)
                stack.append(pending)
    return owner


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("-o", "--output", help="report file (default: standard output)")
    args = parser.parse_args()

    with open(args.netlist) as netlist:
        if "endmodule" not in netlist.read()[-2000:]:
            sys.exit(f"{args.netlist}: cut short, no endmodule at its end")

    # Macros stay in for the owners, so that a gate in front of a macro pin counts
    # with the macro's unit, as in count_cells.
    everything = {name: cell for name, cell in count_cells.read_netlist(args.netlist).items()
                  if not count_cells.FILLER.match(cell["master"])}
    owner = owners(everything)
    cells = {name: cell for name, cell in everything.items() if count_cells.FLAVOR.search(cell["master"])}
    if not cells:
        sys.exit(f"{args.netlist}: no standard cells found")

    counts = collections.Counter()
    registers = collections.Counter()
    for name, cell in cells.items():
        key = part_of(owner[name])
        counts[key] += 1
        registers[key] += cell["master"].startswith(("DFF", "SDF", "ICG", "DLL", "DHL"))

    order = {unit: index for index, unit in enumerate(["despread", "derotation", "lane", "rest of the block"])}
    rank = {(unit, part): index for index, (unit, part, _) in enumerate(PARTS)}
    lines = [f"{'unit':<18} {'part':<34} {'cells':>7} {'registers':>10}"]
    totals = collections.Counter()
    for key in sorted(counts, key=lambda k: (order[k[0]], rank.get(k, 999), k[1])):
        unit, part = key
        totals[unit] += counts[key]
        if unit != "rest of the block":
            lines.append(f"{unit:<18} {part:<34} {counts[key]:>7} {registers[key]:>10}")
    lines.append("")
    for unit in order:
        lines.append(f"{unit:<18} {'all':<34} {totals[unit]:>7}")
    lines.append(f"{'block':<18} {'standard cells':<34} {sum(totals.values()):>7}")
    text = "\n".join(lines) + "\n"
    if sum(totals.values()) != len(cells):
        sys.exit("unit_breakdown: parts do not add up to the netlist's cells")
    if args.output:
        with open(args.output, "w") as report:
            report.write(text)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
