#!/usr/bin/env python3
"""Share of SLVT cells among the cells of a flat netlist or DEF, against its limit."""
import argparse
import collections
import re
import sys
from pathlib import Path

LIMIT_PCT = 32.0
FLAVOR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
            "tri", "wand", "wor"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", re.S)


class CheckError(Exception):
    pass


def read_def(path):
    text = Path(path).read_text()
    if not re.search(r"^END DESIGN\s*$", text, re.M):
        raise CheckError(f"{path}: no END DESIGN, so the file is cut short")
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise CheckError(f"{path}: no COMPONENTS section")
    declared = int(section.group(1))
    masters = []
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise CheckError(f"{path}: can't read the component {' '.join(words[:6])!r}")
        masters.append(words[2])
    if len(masters) != declared:
        raise CheckError(f"{path}: COMPONENTS declares {declared} cells, but {len(masters)} were read")
    return masters


def read_netlist(path):
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", Path(path).read_text(), flags=re.S)
    if not re.search(r"\bendmodule\b", text):
        raise CheckError(f"{path}: no endmodule, so the file is cut short")
    modules = re.findall(r"^\s*module\s+(\w+)", text, re.M)
    if len(modules) != 1:
        raise CheckError(f"{path}: {len(modules)} modules, where a flat netlist has one")
    masters = []
    for statement in text.split(";"):
        match = INSTANCE.match(statement)
        if not match or match.group(1) in KEYWORDS:
            first = statement.split()[:1]
            if first and first[0] not in KEYWORDS and not first[0].startswith(("(", ")")):
                raise CheckError(f"{path}: can't read the statement {' '.join(statement.split()[:6])!r}")
            continue
        masters.append(match.group(1))
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="flat Verilog netlist (.v) or DEF (.def)")
    args = parser.parse_args()

    try:
        if not Path(args.design).is_file():
            raise CheckError(f"missing file {args.design}")
        masters = read_def(args.design) if args.design.endswith(".def") else read_netlist(args.design)
        cells = [master for master in masters if not PHYSICAL_ONLY.match(master)]
        flavors = collections.Counter()
        for master in cells:
            match = FLAVOR.search(master)
            flavors[match.group(1) if match else "other"] += 1
        if not cells or flavors["other"] == len(cells):
            raise CheckError(f"{args.design}: no cells of the kit")
    except (CheckError, OSError, UnicodeDecodeError) as error:
        print(f"SLVT share FAILED: {error}")
        return 1

    total = len(cells)
    for flavor, label in (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT"), ("other", "macros and others")):
        print(f"{label:<18} {flavors[flavor]:>8} {100.0 * flavors[flavor] / total:6.1f} %")
    share = 100.0 * flavors["SL"] / total
    print(f"cells              {total:>8}   (taps, fill and decap left out)")
    if share > LIMIT_PCT:
        print(f"SLVT share FAILED: {share:.1f} % of {total} cells, above {LIMIT_PCT:.0f} %")
        return 1
    print(f"SLVT share passed: {share:.1f} % of {total} cells, at most {LIMIT_PCT:.0f} %")
    return 0


if __name__ == "__main__":
    sys.exit(main())
