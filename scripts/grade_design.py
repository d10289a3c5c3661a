#!/usr/bin/env python3
"""Write the design file of a speed grade from design.json.

A grade differs from the 1.41 GHz design file only in the core clock's period and
target and in its functional constraints, so the grade's file is generated and never
edited: every other entry (sources, bench, runs, model) stays the one in design.json.
"""
import argparse
import json
import sys

GRADES = {
    "1500": {"period_ns": 0.666, "sdc": "flow/constraints/chest_1500_func.sdc"},
}


def grade_design(design, grade):
    setting = GRADES[grade]
    clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
    if len(clocks) != 1:
        raise ValueError(f"design file has {len(clocks)} clocks on port clk, not one")
    if design["flow"]["sdc"] != ["flow/constraints/chest_func.sdc"]:
        raise ValueError(f"design file's flow constraints are {design['flow']['sdc']}, not the 1.41 GHz grade's")
    clocks[0]["period_ns"] = setting["period_ns"]
    clocks[0]["target_ns"] = setting["period_ns"]
    design["flow"]["sdc"] = [setting["sdc"]]
    return design


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="the 1.41 GHz design file (design.json)")
    parser.add_argument("--grade", required=True, choices=sorted(GRADES))
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    with open(args.design) as source:
        design = json.load(source)
    try:
        design = grade_design(design, args.grade)
    except (KeyError, ValueError) as error:
        sys.exit(f"{args.design}: {error}")
    with open(args.output, "w") as output:
        json.dump(design, output, indent=2)
        output.write("\n")


if __name__ == "__main__":
    main()
