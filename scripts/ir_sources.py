#!/usr/bin/env python3
"""Power sources for the static drop analysis at the SoC's M8 landings on the block's M7 straps."""
import argparse
import math
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
INTEGRATION_NOTES = ROOT / "doc" / "integration.rst"
STRAP_LAYER = "M7"
WIRE = re.compile(r"^\s*(?:\+ ROUTED|NEW)\s+(\S+)\s+(\d+)\b(.*)$")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


class CheckError(Exception):
    pass


def notes_pitch(path):
    text = " ".join(Path(path).read_text().split())
    match = re.search(r"M8 straps[^.]*? at an? (\d+(?:\.\d+)?) um pitch", text)
    if not match:
        raise CheckError(f"{path} states no M8 pitch ('M8 straps ... at a N um pitch')")
    return float(match.group(1))


def read_straps(path):
    text = Path(path).read_text()
    if not re.search(r"^END DESIGN\s*$", text, re.M):
        raise CheckError(f"{path}: no END DESIGN, so the file is cut short")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    section = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not (units and die and section):
        raise CheckError(f"{path}: no UNITS, DIEAREA or SPECIALNETS")
    scale = float(units.group(1))
    die_bottom = int(die.group(2)) / scale

    straps = {}
    for net in re.split(r"^\s*-\s+", section.group(1), flags=re.M)[1:]:
        name = net.split()[0]
        if not re.search(r"\+\s*USE\s+(POWER|GROUND)\b", net):
            continue
        straps[name] = []
        for line in net.splitlines():
            wire = WIRE.match(line)
            if not wire or wire.group(1) != STRAP_LAYER or int(wire.group(2)) == 0:
                continue
            points = POINT.findall(wire.group(3))
            if len(points) != 2 or re.search(r"\)\s*[A-Za-z_]", wire.group(3)):
                raise CheckError(f"{path}: can't read the {STRAP_LAYER} wire of {name}: {line.strip()}")
            (x1, y1), (x2, y2) = points
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            if x1 != x2:
                continue
            low, high = sorted((int(y1) / scale, int(y2) / scale))
            straps[name].append((int(x1) / scale, low, high))
    return die_bottom, straps


# Landings
# VDD is taken a quarter pitch above the die's bottom edge and VSS three quarters,
# since the two nets' M8 straps alternate. The SoC fixes the real offset.
def landings(die_bottom, straps, pitch, offset):
    points = []
    base = die_bottom + offset
    for x, low, high in sorted(straps):
        for step in range(math.ceil((low - base) / pitch), math.floor((high - base) / pitch) + 1):
            points.append([STRAP_LAYER, round(x, 3), round(base + step * pitch, 3)])
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed or routed DEF with the power grid")
    parser.add_argument("--pitch", type=float, help="M8 pitch of each net in um (default: the integration notes')")
    parser.add_argument("--check", metavar="CONFIG", help="sign-off configuration whose [power] sources must equal these")
    args = parser.parse_args()

    try:
        if not Path(args.def_file).is_file():
            raise CheckError(f"missing file {args.def_file}")
        pitch = args.pitch if args.pitch else notes_pitch(INTEGRATION_NOTES)
        if pitch <= 0:
            raise CheckError(f"pitch {pitch} um")
        die_bottom, straps = read_straps(args.def_file)
        power = sorted(name for name in straps if name.upper().startswith("VDD"))
        ground = sorted(name for name in straps if name.upper().startswith("VSS"))
        if not power or not ground:
            raise CheckError(f"{args.def_file}: supply nets {sorted(straps)}, where VDD and VSS are needed")
        sources = {}
        for names, offset in ((power, pitch / 4), (ground, 3 * pitch / 4)):
            for name in names:
                if not straps[name]:
                    raise CheckError(f"{args.def_file}: {name} has no vertical {STRAP_LAYER} straps")
                sources[name] = landings(die_bottom, straps[name], pitch, offset)
                if not sources[name]:
                    raise CheckError(f"{args.def_file}: no M8 landing falls on the {STRAP_LAYER} straps of {name}")
                print(f"# {name}: {len(straps[name])} {STRAP_LAYER} straps, {len(sources[name])} landings "
                      f"at a {pitch:g} um pitch", file=sys.stderr)

        if args.check:
            with open(args.check, "rb") as config:
                stated = tomllib.load(config).get("power", {}).get("sources", {})
            for name, points in sources.items():
                if stated.get(name) != points:
                    raise CheckError(f"{args.check}: [power] sources.{name} differs from the landings of "
                                     f"{args.def_file}; write this script's output there")
    except (CheckError, OSError, UnicodeDecodeError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"IR sources FAILED: {error}", file=sys.stderr)
        return 1

    for name, points in sources.items():
        print(f"sources.{name} = [" + ", ".join(f'["{layer}", {x}, {y}]' for layer, x, y in points) + "]")
    return 0


if __name__ == "__main__":
    sys.exit(main())
