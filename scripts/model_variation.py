#!/usr/bin/env python3
"""Count a Liberty model's port timing as the block's own timing counts it.

The timer writes a block's model with every arc counted from the block's clock pin at
an ideal clock. Its setup and hold arcs carry the block's derates, but its
clock-to-output arcs are nominal, and it gives the clock pin a clock tree path that
spans the earliest to the latest register, which the SoC's timer takes off the
optimistic way round: the shortest where the block captures for setup or launches for
hold, the longest where it captures for hold or launches for setup. The block's port
budgets count from one reference register near the mean clock arrival instead, at
its late arrival where the budget launches into the block or captures for hold and
at its early arrival where it captures for setup or launches for hold; the block's
timing credits the clock path that a port's path shares with that register (clock
reconvergence pessimism); and the block's constraints drive the clock pins with the
kit buffer. All of it made the model read better than the block at its ports.

The views session measures each clock's reference register (early and late arrival)
and, for every port, edge and check, the block's slack as the model is written (ideal
clock pins), without the credit, and with the clock pins driven, and at the outputs
the arrival with the derates and without. This script then:

- sets each clock pin's clock tree path, shortest and longest alike, to the middle of
  the reference register's early and late arrival at the first clock slew, keeping
  the tables' slew dependence;
- adds to each arc half the reference's early-to-late spread, the slack without the
  credit less the slack with the clock pins driven, at the outputs the derates'
  share of the arrival, and at the resets the first stage's clock arrival, which their
  bound leaves out, and their clock period's excess over the bound: setup and hold constraints grow by the sum, late
  clock-to-output delays grow and early ones shrink by it.

The SoC's timer then reads each port as the block's own timing does, at an ideal clock,
but for one thing that Liberty cannot hold: the model takes a pin's net as a lumped
load, while the block drives it as a wire, which changes the driver's delay and slew
by a few ps at some inputs. So the model is then read once in the Liberty boundary
wrapper (scripts/liberty_boundary.tcl with PORT_SLACKS_OUT), and with --trim this
script shifts each arc whose port and edge still read better than the block's own
slack (the constraints' drives) by that difference. Pessimism is left as it is.

Every arc of the model must receive its figure; a port or check that the measurements
or readings lack stops the script.

Input lines (written by flow/views.tcl; times in ps):
  reference CLOCK PIN EARLY LATE
  slack PORT setup|hold rise|fall AS_WRITTEN WITHOUT_CREDIT CLOCK_DRIVEN
  arrival PORT setup|hold rise|fall DERATED NOMINAL   (outputs; setup = late, hold = early)
  capture PORT setup rise|fall EARLY PERIOD BOUND   (inputs bounded by a max delay that
      ignores clock latency: the first stage's early clock arrival, the clock period
      and the bound; the arrival and the period's excess over the bound are charged
      back to the setup arc)
"""
import argparse
import re
import sys

NUMBER = r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?"


def fail(message):
    sys.exit(f"model variation: {message}")


def read_measurements(path):
    references = {}
    deltas = {}
    slacks = {}
    arrivals = set()
    captures = set()
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "reference" and len(words) == 5:
                clock, pin = words[1], words[2]
                try:
                    early, late = float(words[3]), float(words[4])
                except ValueError:
                    fail(f"{path}:{number}: unreadable arrival in '{line.strip()}'")
                if late < early:
                    fail(f"{path}:{number}: late arrival {late} before early {early}")
                references[clock] = (pin, early, late)
            elif words[0] == "capture" and len(words) == 7 and words[2] == "setup" and words[3] in ("rise", "fall"):
                try:
                    early, period, bound = (float(word) for word in words[4:])
                except ValueError:
                    fail(f"{path}:{number}: unreadable figure in '{line.strip()}'")
                if not 0 < bound <= period:
                    fail(f"{path}:{number}: bound {bound} outside the clock period {period}")
                key = (words[1], words[2], words[3])
                deltas[key] = deltas.get(key, 0.0) + early + period - bound
                captures.add(key)
            elif words[0] in ("slack", "arrival") and len(words) == (8 if words[0] == "slack" else 6) \
                    and words[2] in ("setup", "hold") and words[3] in ("rise", "fall"):
                try:
                    values = [float(word) for word in words[4:]]
                except ValueError:
                    fail(f"{path}:{number}: unreadable figure in '{line.strip()}'")
                key = (words[1], words[2], words[3])
                if words[0] == "slack":
                    _, uncredited, driven, constrained = values
                    deltas[key] = deltas.get(key, 0.0) + uncredited - driven
                    slacks[key] = constrained
                else:
                    derated, nominal = values
                    cost = derated - nominal if words[2] == "setup" else nominal - derated
                    deltas[key] = deltas.get(key, 0.0) + cost
                    arrivals.add(key)
            else:
                fail(f"{path}:{number}: unparsed line '{line.strip()}'")
    if not references:
        fail(f"{path} gives no reference register")
    if not slacks:
        fail(f"{path} gives no port slack")
    if not arrivals:
        fail(f"{path} gives no output arrival")
    for name, keys in (("capture", captures), ("output", arrivals)):
        if not keys <= set(slacks):
            fail(f"{path}: {name} arrivals without slacks, e.g. {sorted(keys - set(slacks))[:3]}")
    return references, deltas, arrivals, slacks


def read_readings(path):
    """Per-port slacks of the model as the SoC's timer reads it: PORT CHECK EDGE SLACK."""
    readings = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 4 or words[1] not in ("setup", "hold") or words[2] not in ("rise", "fall"):
                fail(f"{path}:{number}: unparsed line '{line.strip()}'")
            try:
                readings[tuple(words[:3])] = float(words[3])
            except ValueError:
                fail(f"{path}:{number}: unreadable slack in '{line.strip()}'")
    if not readings:
        fail(f"{path} gives no model slack")
    return readings


def shift_values(block, table, offset):
    """Add offset to every value of the named table in a timing block."""
    pattern = re.compile(r"(\b" + table + r"\([^)]*\)\s*\{\s*values\()(.*?)(\);)", re.S)
    found = pattern.search(block)
    if not found:
        return block, False

    def shifted(number):
        return f"{float(number.group(0)) + offset:.2f}".rstrip("0").rstrip(".")

    values = re.sub(NUMBER, shifted, found.group(2))
    return block[:found.start(2)] + values + block[found.end(2):], True


def first_value(block, table):
    found = re.search(r"\b" + table + r"\([^)]*\)\s*\{\s*values\(\"\s*(" + NUMBER + r")", block, re.S)
    if not found:
        fail(f"a clock tree path has no {table} table")
    return float(found.group(1))


def rewrite(text, arc_offset, tree_offset=None):
    """Shift the model's arcs by arc_offset(pin, kind, check, edge, clock) (None: the arc
    has no figure) and its clock tree paths by tree_offset(pin, block). Returns the new
    text, the counts by group kind, the keys shifted and the arcs without a figure."""
    pin_start = re.compile(r"^\s*pin\(\"?([^\")]+)\"?\)\s*\{", re.M)
    timing_start = re.compile(r"^\s*timing\(\)\s*\{", re.M)
    starts = list(pin_start.finditer(text))
    if not starts:
        fail("the model holds no pins")
    pieces = [text[:starts[0].start()]]
    used = set()
    counts = {"setup": 0, "hold": 0, "late": 0, "early": 0, "tree": 0}
    misses = []
    for index, start in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        pin_text = text[start.start():end]
        pin = start.group(1)
        groups = list(timing_start.finditer(pin_text))
        out = pin_text[:groups[0].start()] if groups else pin_text
        for number, group in enumerate(groups):
            group_end = groups[number + 1].start() if number + 1 < len(groups) else len(pin_text)
            block = pin_text[group.start():group_end]
            kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", block)
            related = re.search(r"related_pin\s*:\s*\"(\w+)\"\s*;", block)
            kind = kind.group(1) if kind else "combinational"
            if kind in ("setup_rising", "hold_rising", "rising_edge"):
                if kind == "rising_edge":
                    check, sign = ("hold", -1.0) if "sdf_cond" in block else ("setup", 1.0)
                    tables = (("cell_rise", "rise"), ("cell_fall", "fall"))
                    counts["early" if sign < 0 else "late"] += 1
                else:
                    check, sign = ("setup" if kind == "setup_rising" else "hold"), 1.0
                    tables = (("rise_constraint", "rise"), ("fall_constraint", "fall"))
                    counts[check] += 1
                clock = related.group(1) if related else None
                for table, edge in tables:
                    if not re.search(r"\b" + table + r"\(", block):
                        continue
                    offset = arc_offset(pin, kind, check, edge, clock)
                    if offset is None:
                        misses.append(f"{pin} {check} {edge}")
                        continue
                    block, shifted = shift_values(block, table, sign * offset)
                    if shifted:
                        used.add((pin, check, edge))
            elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
                if tree_offset is not None:
                    offset = tree_offset(pin, block)
                    for table in ("cell_rise", "cell_fall"):
                        block, _ = shift_values(block, table, offset)
                counts["tree"] += 1
            elif kind not in ("minimum_period", "min_pulse_width"):
                fail(f"pin {pin}: timing type {kind} is not handled")
            out += block
        pieces.append(out)
    return "".join(pieces), counts, used, misses


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("model", help="Liberty model, rewritten in place")
    parser.add_argument("measurements", help="reference and slack lines from the views session")
    parser.add_argument("--trim", metavar="READINGS",
                        help="second pass: per-port slacks of the adjusted model in the SoC's timer; "
                             "each arc that reads better than the block is shifted by the difference")
    args = parser.parse_args()

    references, deltas, arrivals, slacks = read_measurements(args.measurements)
    with open(args.model) as source:
        text = source.read()

    if args.trim:
        readings = read_readings(args.trim)
        trims = {}
        for key, reading in readings.items():
            if key not in slacks:
                fail(f"the model reads {' '.join(key)} but the block has no such slack")
            trims[key] = max(0.0, reading - slacks[key])
        unread = sorted(set(slacks) - set(readings))
        if unread:
            fail(f"{len(unread)} block slacks have no model reading, e.g. {unread[:5]}")

        def arc_offset(pin, kind, check, edge, clock):
            return trims.get((pin, check, edge))

        result, counts, used, misses = rewrite(text, arc_offset)
        if misses:
            fail(f"{len(misses)} model arcs have no reading, e.g. {', '.join(misses[:5])}")
        trimmed = sorted(((value, key) for key, value in trims.items() if value > 0), reverse=True)
        first, _, rest = result.partition("\n")
        note = (f"/* Trimmed {len(trimmed)} port edges by up to {trimmed[0][0] if trimmed else 0:.2f} ps, where the "
                "lumped pin load read better than the block's own timing. */")
        with open(args.model, "w") as target:
            target.write(first + "\n" + note + "\n" + rest)
        print(f"model variation: {args.model}: trimmed {len(trimmed)} of {len(trims)} port edges, "
              f"largest {trimmed[0][0] if trimmed else 0:.2f} ps"
              + (f" at {' '.join(trimmed[0][1])}" if trimmed else ""))
        for value, key in trimmed:
            print(f"model variation: trim {' '.join(key)} {value:.2f} ps")
        return

    def arc_offset(pin, kind, check, edge, clock):
        if clock not in references:
            fail(f"pin {pin}: {kind} arc from clock {clock}, which has no reference register")
        key = (pin, check, edge)
        if key not in deltas or (kind == "rising_edge" and key not in arrivals):
            return None
        _, early, late = references[clock]
        return deltas[key] + (late - early) / 2

    def tree_offset(pin, block):
        if pin not in references:
            fail(f"clock pin {pin} has a clock tree path but no reference register")
        _, early, late = references[pin]
        return (early + late) / 2 - first_value(block, "cell_rise")

    result, counts, used, misses = rewrite(text, arc_offset, tree_offset)
    if misses:
        fail(f"{len(misses)} model arcs have no measured slack, e.g. {', '.join(misses[:5])}")
    unused = sorted(set(deltas) - used)
    if unused:
        fail(f"{len(unused)} measured slacks match no model arc, e.g. {unused[:5]}")
    if counts["tree"] != 2 * len(references):
        fail(f"{counts['tree']} clock tree paths for {len(references)} reference registers")

    # Notes after the first line (the header that view_header.py rewrites)
    first, _, rest = result.partition("\n")
    notes = [f"/* Clock tree path of {clock}: {(early + late) / 2:.2f} ps, the middle of register {pin}'s "
             f"arrival ({early:.2f} to {late:.2f} ps), which the port budgets count from. */"
             for clock, (pin, early, late) in sorted(references.items())]
    notes.append("/* Arcs carry the block's on-chip variation and its reference's spread: do not derate this cell again. */")
    with open(args.model, "w") as target:
        target.write(first + "\n" + "\n".join(notes) + "\n" + rest)
    print(f"model variation: {args.model}: {counts['setup']} setup, {counts['hold']} hold, "
          f"{counts['late']} late and {counts['early']} early output groups, {counts['tree']} clock tree paths, "
          f"{len(used)} edges adjusted")


if __name__ == "__main__":
    main()
