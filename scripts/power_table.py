#!/usr/bin/env python3
"""Sum sign-off's instance power by unit and kind, with the workload's gate and macro duties."""
import argparse
import collections
import json
import math
import re
import sys
import tomllib
from pathlib import Path

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
KINDS = ["macro", "macro analysis", "register", "clock gate", "clock tree", "other"]
REGISTER_CELLS = ("SDF", "DFF", "DHL", "DLL", "ASYNC")
MACRO_CELLS = ("fakeram", "fakeregfile")
TREE_NAMES = ("clkbuf_", "clkload")
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL_CELLS = ("FILLER", "TAPCELL", "DECAP")
FLAT = "flat names, not split by unit"

# Macro pins by the start of the macro's cell name
ENABLE_PINS = {"fakeram": ["ce_in"], "fakeregfile": ["ren_in", "wen_in"]}
CLOCK_PINS = {"fakeram": ["clk"], "fakeregfile": ["rclk", "wclk"]}

ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')

# Sign-off closes the activity file with the loop that applies it. We accept that loop
# and stop on any other line.
ACTIVITY_TRAILER = [
    "foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity "
    "[get_ports *] sta::set_power_input_port_activity] {",
    "foreach object $objects {",
    "set name [string map {\\\\ {} / .} [get_full_name $object]]",
    "if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }",
    "}",
    "}",
]


def fail(message):
    sys.exit(f"power table: FAIL: {message}")


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        fail(f"{where}: {text!r} is not a number")
    if not math.isfinite(value):
        fail(f"{where}: {text!r} is not a finite number")
    return value


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def family(cell, families):
    return next((start for start in families if cell.startswith(start)), None)


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{text:<{width}}" for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(f"{text:<{width}}" for text, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule, ""]


def mw(value):
    return "-" if value is None else f"{value:.2f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="sign-off output folder of a whole run, such as build/signoff/chest")
    parser.add_argument("--limits", required=True, help="limits file with [power] macro_mw")
    parser.add_argument("-o", "--output", help="table file (default: standard output)")
    args = parser.parse_args()

    run = Path(args.run)
    paths = {
        "instances": run / "power" / "instances.tsv",
        "activity": run / "activity" / "activity.tcl",
        "report": run / "report.json",
        "limits": Path(args.limits),
    }
    for path in paths.values():
        if not path.is_file():
            fail(f"{path} is missing")

    # Sign-off's figure
    try:
        report = json.loads(paths["report"].read_text())
    except json.JSONDecodeError as error:
        fail(f"{paths['report']}: not readable JSON ({error})")
    figures = report.get("figures") if isinstance(report, dict) else None
    signoff_mw = figures.get("power_mw") if isinstance(figures, dict) else None
    if isinstance(signoff_mw, bool) or not isinstance(signoff_mw, (int, float)):
        fail(f"{paths['report']}: no figure power_mw")

    # Analysis power of each macro
    try:
        limits = tomllib.loads(paths["limits"].read_text())
    except tomllib.TOMLDecodeError as error:
        fail(f"{paths['limits']}: not readable TOML ({error})")
    power_limits = limits.get("power")
    macro_mw = power_limits.get("macro_mw") if isinstance(power_limits, dict) else None
    if not isinstance(macro_mw, dict) or not macro_mw:
        fail(f"{paths['limits']}: no [power] macro_mw")
    for cell, value in macro_mw.items():
        if isinstance(value, bool) or not isinstance(value, (int, float)):
            fail(f"{paths['limits']}: macro_mw.{cell} is not a number")

    # Instance power by unit and kind
    power = collections.defaultdict(float)
    present = set()
    flat_made_up = [0, 0.0]
    flat_named = [0, 0.0]
    macros = []
    gates = []
    rows = 0
    with open(paths["instances"]) as instances:
        header = instances.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            fail(f"{paths['instances']}:1: header {header} is not {COLUMNS}")
        for line_number, line in enumerate(instances, 2):
            where = f"{paths['instances']}:{line_number}"
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                fail(f"{where}: {len(fields)} columns, expected {len(COLUMNS)}")
            name, cell = fields[0], fields[1]
            if not name or not cell:
                fail(f"{where}: empty instance or cell name")
            internal, switching, leakage, total = (number(text, where) for text in fields[2:])
            if abs(internal + switching + leakage - total) > max(1e-9, 1e-6 * abs(total)):
                fail(f"{where}: internal, switching and leakage do not add up to total_w")
            rows += 1

            unit = name.split("/")[0] if "/" in name else FLAT
            leaf = name.rsplit("/", 1)[-1]
            if cell in macro_mw or family(cell, MACRO_CELLS):
                kind = "macro"
                if cell not in macro_mw:
                    fail(f"{where}: macro {cell} has no macro_mw in {paths['limits']}")
                if not family(cell, MACRO_CELLS):
                    fail(f"{where}: macro {cell} has no rule for its enable and clock pins")
                power[unit, "macro analysis"] += macro_mw[cell]
                present.add((unit, "macro analysis"))
                macros.append((name, cell, total * 1e3, macro_mw[cell]))
            elif cell.startswith(REGISTER_CELLS):
                kind = "register"
            elif cell.startswith("ICG"):
                kind = "clock gate"
                gates.append((name, cell))
            elif leaf.startswith(TREE_NAMES):
                kind = "clock tree"
            elif KIT_CELL.search(cell):
                kind = "other"
            else:
                fail(f"{where}: instance {name} of cell {cell} matches no kind")
            power[unit, kind] += total * 1e3
            present.add((unit, kind))
            if unit == FLAT and kind == "other" and not cell.startswith(PHYSICAL_CELLS):
                tally = flat_made_up if re.fullmatch(r"_\d+_", name) else flat_named
                tally[0] += 1
                tally[1] += total * 1e3
    if rows == 0:
        fail(f"{paths['instances']}: no instances")

    # Workload activity, names as sign-off keys them: hierarchy by dots, Tcl escapes removed
    activity = {}
    trailer = []
    with open(paths["activity"]) as lines:
        for line_number, line in enumerate(lines, 1):
            where = f"{paths['activity']}:{line_number}"
            text = line.rstrip("\n")
            match = ACTIVITY.match(text)
            if match and not trailer:
                pin = re.sub(r"\\(.)", r"\1", match.group(1))
                if pin in activity:
                    fail(f"{where}: {pin} is set twice")
                rate, duty = number(match.group(2), where), number(match.group(3), where)
                if rate < 0 or not 0 <= duty <= 1:
                    fail(f"{where}: rate {rate} or duty {duty} out of range")
                activity[pin] = (rate, duty)
                continue
            trailer.append(text.strip())
            if trailer != ACTIVITY_TRAILER[:len(trailer)]:
                fail(f"{where}: line of another form: {text!r}")
    if trailer != ACTIVITY_TRAILER:
        fail(f"{paths['activity']}: cut short, the loop that applies the activity is missing or incomplete")

    def pin_activity(instance, pin):
        key = f"{instance.replace('/', '.')}.{pin}" if instance else pin
        if key not in activity:
            fail(f"{paths['activity']}: no activity for {key}")
        return activity[key]

    clock_rate = pin_activity(None, "clk")[0]
    if clock_rate <= 0:
        fail(f"{paths['activity']}: the block clock clk does not toggle")

    # Total against sign-off
    units = sorted({unit for unit, _ in present if unit != FLAT}, key=natural)
    if any(unit == FLAT for unit, _ in present):
        units.append(FLAT)
    totals = {kind: sum(power[unit, kind] for unit in units) for kind in KINDS}
    grand_total = sum(totals.values())
    difference = grand_total - signoff_mw
    if abs(difference) > 0.05:
        fail(f"the table's total {grand_total:.3f} mW differs from sign-off's power_mw {signoff_mw:.3f} mW "
             f"by {difference:+.3f} mW")

    # Power table
    difference = round(difference, 3) + 0.0
    out = [
        "Power at TT over the workload in mW, by unit and kind, from sign-off's instance report,",
        "with the limits' analysis power of each macro in a column of its own.",
        "",
    ]
    rows_out = []
    for unit in units:
        cells = [power[unit, kind] if (unit, kind) in present else None for kind in KINDS]
        label = unit if unit == FLAT else f"``{unit}``"
        rows_out.append([label] + [mw(value) for value in cells] + [mw(sum(value or 0.0 for value in cells))])
    rows_out.append(["total"] + [mw(totals[kind]) for kind in KINDS] + [mw(grand_total)])
    out += table(["unit"] + KINDS + ["total"], rows_out)
    out += [
        f"Sign-off's power_mw is {signoff_mw:.2f} mW, and the table's total differs from it by "
        f"{difference:+.3f} mW. Of the flat names' other cells, synthesized gates (``_N_``, {flat_made_up[0]:,} "
        f"of them) take {flat_made_up[1]:.2f} mW, and cells that the flow named (repair, hold, port, scan and "
        f"test-mode buffers, remapped gates, {flat_named[0]:,} of them) take {flat_named[1]:.2f} mW.",
        "",
    ]

    # Clock gates
    rows_out = []
    for name, cell in sorted(gates, key=lambda gate: natural(gate[0])):
        clock = pin_activity(name, "CLK")[0]
        gated = pin_activity(name, "GCLK")[0]
        enable = pin_activity(name, "ENA")[1]
        ratio = f"{gated / clock:.3f}" if clock > 0 else "no clock"
        rows_out.append([f"``{name}``", cell, f"{100 * enable:.1f}", ratio, f"{gated / clock_rate:.3f}"])
    out += ["Clock gates: the duty of ENA in %, and GCLK's rate against the gate's CLK and against ``clk``.", ""]
    if rows_out:
        out += table(["clock gate", "cell", "ENA duty", "GCLK/CLK", "GCLK/clk"], rows_out)
    else:
        out += ["The layout has no clock gate.", ""]

    # Macro enables and clock pins
    rows_out = []
    clocks_total = 0.0
    for name, cell, liberty_mw, analysis_mw in sorted(macros, key=lambda macro: natural(macro[0])):
        start = family(cell, MACRO_CELLS)
        enables = ", ".join(f"{pin} {100 * pin_activity(name, pin)[1]:.1f}" for pin in ENABLE_PINS[start])
        clocks = []
        for pin in CLOCK_PINS[start]:
            cycles = pin_activity(name, pin)[0] / clock_rate
            clocks_total += cycles
            clocks.append(f"{pin} {cycles:.3f}")
        rows_out.append([f"``{name}``", cell, enables, ", ".join(clocks), mw(liberty_mw), mw(analysis_mw)])
    out += [
        "Macros: the duty of each enable in %, each clock pin's rate against ``clk`` (clocks a cycle),",
        "and the macro's power from Liberty and from the limits' analysis figure in mW.",
        "",
    ]
    if rows_out:
        out += table(["macro", "cell", "enable duty", "clocks a cycle", "Liberty", "analysis"], rows_out)
        out += [f"The macros' clock pins together are clocked {clocks_total:.2f} times a ``clk`` cycle.", ""]
    else:
        out += ["The layout has no macro.", ""]

    text = "\n".join(out)
    if args.output:
        Path(args.output).parent.mkdir(parents=True, exist_ok=True)
        Path(args.output).write_text(text)
        print(f"power table: {grand_total:.2f} mW, sign-off {signoff_mw:.2f} mW, "
              f"difference {difference:+.3f} mW, written to {args.output}")
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
