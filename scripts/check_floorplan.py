#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets."""
import argparse
import glob
import os
import re
import sys

UTILIZATION_PCT = 62.0
UTILIZATION_GROWTH_PCT = 8.0
ASPECT = 1.6
ASPECT_TOLERANCE = 0.005
CORRIDOR_UM = 20.0
HALO_UM = 2.0
TOP_LAYER = 7
SCAN_CHAINS = 8

BANK_MASTER = "fakeram_256x128"
LANE_MASTERS = ("fakeregfile_128x64", "fakeregfile_64x64")
UPRIGHT = {"N", "FN"}
FILLERS = re.compile(r"^(FILLER|DECAP)")

PIN_SIDES = [
    ("west", re.compile(r"^(clk|rst_n|s_axis_\w+)(\[\d+\])?$")),
    ("east", re.compile(r"^m_axis_\w+(\[\d+\])?$")),
    ("north", re.compile(r"^(pclk|presetn|psel|penable|pwrite|paddr|pwdata|prdata|pready|pslverr|irq"
                         r"|test_mode|scan_en|scan_in|scan_out)(\[\d+\])?$")),
]


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    with open(path) as source:
        text = source.read()
    design = {"components": {}, "pins": {}, "rows": [], "layers": set()}
    design["units"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) for value in die.groups())
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups()[1:])
        design["rows"].append((x, y, count_x, count_y, step_x, step_y))
        design["site"] = match.group(1)
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for statement in components.split(";")[1:]:
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        halo = re.search(r"\+ HALO (?:SOFT )?(-?\d+) (-?\d+) (-?\d+) (-?\d+)", rest)
        design["components"][name.replace("\\", "")] = {
            "master": master,
            "place": (int(place.group(2)), int(place.group(3)), place.group(4)) if place else None,
            "halo": tuple(abs(int(value)) for value in halo.groups()) if halo else None,
        }
    pins = text[text.index("\nPINS"):text.index("END PINS")]
    for statement in pins.split(";")[1:]:
        name = re.search(r"-\s+(\S+)", statement)
        if not name or "+ USE POWER" in statement or "+ USE GROUND" in statement or "+ SPECIAL" in statement:
            if name:
                for layer in re.findall(r"\+ LAYER (\S+)", statement):
                    design["layers"].add(("supply pin " + name.group(1), layer))
            continue
        layer = re.search(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
        design["pins"][name.group(1)] = {
            "layer": layer.group(1) if layer else None,
            "place": (int(place.group(2)), int(place.group(3))) if place else None,
        }
    if "\nSPECIALNETS" in text:
        special = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
        for layer in set(re.findall(r"(?:ROUTED|NEW) (M\d+)", special)):
            design["layers"].add(("supply wire", layer))
    if "\nNETS" in text:
        nets = text[text.index("\nNETS"):text.index("END NETS")]
        for layer in set(re.findall(r"(?:ROUTED|NEW) (M\d+)", nets)):
            design["layers"].add(("signal wire", layer))
    return design


def layer_level(layer):
    match = re.match(r"M(\d+)$", layer or "")
    return int(match.group(1)) if match else None


def footprint(component, sizes, units):
    x, y, orientation = component["place"]
    width, height = sizes[component["master"]]
    if orientation in {"E", "W", "FE", "FW"}:
        width, height = height, width
    return (x, y, x + round(width * units), y + round(height * units))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check(design, sizes, flow_dir):
    faults = []
    units = design["units"]
    die = design["die"]
    die_width = (die[2] - die[0]) / units
    die_height = (die[3] - die[1]) / units
    rows = design["rows"]
    if not rows:
        return ["the DEF has no rows"]
    if design["site"] not in sizes:
        return [f"no LEF size for the site {design['site']}"]
    row_height = round(sizes[design["site"]][1] * units)
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[0] + row[2] * row[4] for row in rows), max(row[1] for row in rows) + row_height)
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units / units

    # Outline
    aspect = die_height / die_width
    if abs(aspect - ASPECT) > ASPECT * ASPECT_TOLERANCE:
        faults.append(f"aspect ratio {aspect:.4f}:1, target {ASPECT}:1 standing on the short edge")

    # Utilization
    missing = sorted({c["master"] for c in design["components"].values() if c["master"] not in sizes})
    if missing:
        faults.append(f"no LEF size for {', '.join(missing[:5])}")
        return faults
    used = 0.0
    for component in design["components"].values():
        if component["place"] is None:
            faults.append("unplaced components in the DEF")
            break
        if not FILLERS.match(component["master"]):
            width, height = sizes[component["master"]]
            used += width * height
    utilization = 100.0 * used / core_area
    if not UTILIZATION_PCT - 1.0 <= utilization <= UTILIZATION_PCT + UTILIZATION_GROWTH_PCT:
        faults.append(f"utilization {utilization:.1f} %, expected {UTILIZATION_PCT:.0f} % at the floorplan "
                      f"and at most {UTILIZATION_GROWTH_PCT:.0f} points more once placed")

    # Corner-turn array
    banks = {}
    lanes = {0: [], 1: []}
    for name, component in design["components"].items():
        if component["master"] == BANK_MASTER and name.startswith("u_buffer/"):
            index = re.search(r"\d+", name[len("u_buffer/"):])
            banks[int(index.group())] = (name, component)
        elif component["master"] in LANE_MASTERS:
            lane = re.search(r"lane\D{0,2}(\d+)", name)
            if lane and int(lane.group(1)) in lanes:
                lanes[int(lane.group(1))].append((name, component))
    if sorted(banks) != [0, 1, 2, 3]:
        faults.append(f"expected buffer banks 0 to 3, found {sorted(banks)}")
        return faults
    lanes = {lane: macros for lane, macros in lanes.items() if macros}
    if not lanes or any(len(macros) != 3 for macros in lanes.values()):
        faults.append("expected three regfiles in each lane")
        return faults
    box = {bank: footprint(component, sizes, units) for bank, (name, component) in banks.items()}
    orientation = {bank: component["place"][2] for bank, (name, component) in banks.items()}
    for bank, expected in {0: "FN", 1: "N", 2: "FN", 3: "N"}.items():
        if orientation[bank] != expected:
            faults.append(f"bank {bank} is {orientation[bank]}, expected {expected} (west column mirrored, pins to the channel)")
    if box[0][0] != box[2][0] or box[1][0] != box[3][0]:
        faults.append("banks 0 and 2, or 1 and 3, are not one above the other")
    if not box[0][2] <= box[1][0] or not box[2][2] <= box[3][0]:
        faults.append("banks 0 and 2 are not the west column")
    if box[0][1] != box[1][1] or box[2][1] != box[3][1] or not box[2][3] <= box[0][1]:
        faults.append("banks 0 and 1 are not the upper row above banks 2 and 3")
    if box[2][1] != core[1] or box[3][1] != core[1]:
        faults.append("the lower row is not flush with the south core edge")
    corridor = (box[0][1] - box[2][3]) / units
    if corridor < CORRIDOR_UM:
        faults.append(f"corridor between the rows is {corridor:.2f} um, at least {CORRIDOR_UM} um")
    array_middle = (box[0][0] + box[1][2]) / 2
    die_middle = (die[0] + die[2]) / 2
    if abs(array_middle - die_middle) > 0.5 * units:
        faults.append(f"the array is {abs(array_middle - die_middle) / units:.2f} um off the middle")
    for lane, macros in lanes.items():
        for name, component in macros:
            area = footprint(component, sizes, units)
            expected = "N" if lane == 0 else "FN"
            if component["place"][2] != expected:
                faults.append(f"{name} is {component['place'][2]}, expected {expected} (pins away from the array)")
            if lane == 0 and not area[2] <= box[0][0]:
                faults.append(f"{name} is not west of the array")
            if lane == 1 and not area[0] >= box[1][2]:
                faults.append(f"{name} is not east of the array")

    # Macros: upright, on the grid, with halos and no rows or cells beneath
    macros = [(name, component) for name, component in design["components"].items()
              if component["master"] in (BANK_MASTER,) + LANE_MASTERS]
    grid = max(1, round(0.001 * units))
    halo_units = round(HALO_UM * units)
    keep_outs = []
    for name, component in macros:
        x, y, orientation = component["place"]
        if orientation not in UPRIGHT:
            faults.append(f"{name} is turned ({orientation}); macros stay upright")
        if x % grid or y % grid:
            faults.append(f"{name} is off the manufacturing grid")
        if component["halo"] is None or min(component["halo"]) < halo_units:
            faults.append(f"{name} has no halo of {HALO_UM} um")
        area = footprint(component, sizes, units)
        keep_outs.append((name, (area[0] - halo_units, area[1] - halo_units, area[2] + halo_units, area[3] + halo_units)))
    for x, y, count_x, count_y, step_x, step_y in rows:
        row = (x, y, x + count_x * max(step_x, 1), y + row_height)
        for name, keep_out in keep_outs:
            if overlaps(row, keep_out):
                faults.append(f"a row at ({x / units}, {y / units}) enters the keep-out of {name}")
                break
    for name, component in design["components"].items():
        if component["master"] in (BANK_MASTER,) + LANE_MASTERS or FILLERS.match(component["master"]):
            continue
        area = footprint(component, sizes, units)
        for macro, keep_out in keep_outs:
            if overlaps(area, keep_out):
                faults.append(f"cell {name} lies in the keep-out of {macro}")
                break

    # Pin sides and scan ports
    half = 0.5 * units
    for pin, data in design["pins"].items():
        if data["place"] is None:
            faults.append(f"pin {pin} is not placed")
            continue
        x, y = data["place"]
        side = ("west" if x - die[0] <= half else "east" if die[2] - x <= half else
                "north" if die[3] - y <= half else "south" if y - die[1] <= half else "inside")
        expected = next((wanted for wanted, pattern in PIN_SIDES if pattern.match(pin)), None)
        if expected is None:
            faults.append(f"pin {pin} has no planned side")
        elif side != expected:
            faults.append(f"pin {pin} is on the {side} edge, planned {expected}")
        level = layer_level(data["layer"])
        if level is None or level > TOP_LAYER:
            faults.append(f"pin {pin} is on {data['layer']}, above M{TOP_LAYER}")
    for port in ("scan_in", "scan_out"):
        bits = (re.match(rf"{port}\[(\d+)\]$", pin) for pin in design["pins"])
        found = {int(bit.group(1)) for bit in bits if bit}
        if found != set(range(SCAN_CHAINS)):
            faults.append(f"{port} has bits {sorted(found)}, expected one for each of {SCAN_CHAINS} chains")

    # Layers in the layout
    for what, layer in sorted(design["layers"]):
        level = layer_level(layer)
        if level is not None and level > TOP_LAYER:
            faults.append(f"{what} on {layer}, above M{TOP_LAYER}")

    # Layers in the flow's settings
    setup = os.path.join(flow_dir, "setup.tcl")
    pdn = os.path.join(flow_dir, "pdn.tcl")
    for path in (setup, pdn):
        if not os.path.exists(path):
            faults.append(f"{path} is missing")
    if not faults or os.path.exists(setup):
        with open(setup) as script:
            routing = re.findall(r"set_routing_layers\s+-signal\s+M(\d+)-M(\d+)\s+-clock\s+M(\d+)-M(\d+)", script.read())
        if not routing:
            faults.append(f"{setup} sets no routing layers")
        for low, high, clock_low, clock_high in routing:
            if int(high) > TOP_LAYER or int(clock_high) > TOP_LAYER:
                faults.append(f"routing reaches M{max(int(high), int(clock_high))}, above M{TOP_LAYER}")
            if int(clock_low) < 4:
                faults.append(f"clock routing starts at M{clock_low}, planned M4")
    if os.path.exists(pdn):
        with open(pdn) as script:
            grid_layers = [int(level) for level in re.findall(r"-layers?\s+\{?M(\d+)", script.read())]
        if not grid_layers or max(grid_layers) > TOP_LAYER:
            faults.append(f"the power grid reaches M{max(grid_layers, default=0)}, above M{TOP_LAYER}")

    summary = (f"die {die_width:.3f} x {die_height:.3f} um ({aspect:.3f}:1), core {core_area:.0f} um2, "
               f"utilization {utilization:.1f} %, corridor {corridor:.2f} um, "
               f"{len(design['pins'])} pins, {len(macros)} macros")
    return faults, summary


PIN_ENTRY = re.compile(r"^\s*\{(\S+) (M\d+) (-?[\d.]+) (-?[\d.]+) ([\d.]+) ([\d.]+)\}\s*$")


def read_pin_table(path):
    """Pin table entries as name: (layer, centre x, centre y) in um."""
    table = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    inside = False
    for number, line in enumerate(lines, 1):
        if line.startswith("set pin_table {"):
            inside = True
        elif inside and line.strip() == "}":
            inside = False
        elif inside:
            match = PIN_ENTRY.match(line)
            if not match:
                raise ValueError(f"line {number} is not a pin entry: {line.strip()}")
            name, layer, x, y = match.group(1), match.group(2), float(match.group(3)), float(match.group(4))
            table[name] = (layer, x, y)
        elif line.strip() and not line.startswith("#"):
            raise ValueError(f"line {number} is outside the table: {line.strip()}")
    if inside or not table:
        raise ValueError("no complete table")
    return table


def check_pin_table(design, table):
    """Every signal pin of the DEF at its table location and layer, and no other."""
    faults = []
    units = design["units"]
    for name, data in sorted(design["pins"].items()):
        plain = name.replace("\\", "")
        if plain not in table:
            faults.append(f"pin {plain} is not in the pin table")
            continue
        layer, x, y = table[plain]
        wanted = (round(x * units), round(y * units))
        if data["place"] != wanted or data["layer"] != layer:
            faults.append(f"pin {plain} is at {data['place']} on {data['layer']}, the table has {wanted} on {layer}")
    for name in sorted(set(table) - {name.replace("\\", "") for name in design["pins"]}):
        faults.append(f"pin table entry {name} has no pin")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed DEF")
    parser.add_argument("--lef", action="append", default=[], help="LEF file or glob (repeatable)")
    parser.add_argument("--flow", default="flow", help="folder of the layout scripts")
    parser.add_argument("--pins", help="pin table (flow/pin_table.tcl) that every signal pin must match")
    args = parser.parse_args()

    if not os.path.exists(args.def_file):
        sys.exit(f"FAIL: {args.def_file} is missing")
    lef_files = [path for pattern in args.lef for path in sorted(glob.glob(pattern))]
    if not lef_files:
        sys.exit("FAIL: no LEF file given")
    sizes = read_sizes(lef_files)
    try:
        design = read_def(args.def_file)
    except (AttributeError, ValueError) as error:
        sys.exit(f"FAIL: {args.def_file} cannot be read ({error})")
    result = check(design, sizes, args.flow)
    faults, summary = result if isinstance(result, tuple) else (result, "")
    if args.pins:
        try:
            faults += check_pin_table(design, read_pin_table(args.pins))
        except (OSError, ValueError) as error:
            sys.exit(f"FAIL: {args.pins} cannot be read ({error})")
        summary += f", pins at the table's {len(design['pins'])} locations" if not faults else ""
    if summary:
        print(summary)
    for fault in faults:
        print(f"FAIL: {fault}")
    if faults:
        sys.exit(1)
    print("floorplan check passed")


if __name__ == "__main__":
    main()
