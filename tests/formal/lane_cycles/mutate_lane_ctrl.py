#!/usr/bin/env python3
"""Writes lane_ctrl with the chain condition of the pair_cycles update stuck."""

import argparse
import re
import sys
from pathlib import Path

# The pair_cycles update inside the chain branch of the vector end
PAIR_END = re.compile(
    r"(?P<indent>[ \t]*)if \(chain\) begin\n"
    r"(?P<head>(?:[ \t]*//[^\n]*\n)*[ \t]*pair_count <= 16'd1;\n)"
    r"(?P<update>[ \t]*if \(pair_count \+ 16'd1 > pair_cycles\) begin\n"
    r"[ \t]*pair_cycles <= pair_count \+ 16'd1;\n"
    r"[ \t]*end\n)"
)


def mutate(text, stuck_at):
    matches = list(PAIR_END.finditer(text))
    if len(matches) != 1:
        sys.exit(f"mutate_lane_ctrl: expected one pair_cycles update under 'if (chain)', found {len(matches)}")
    match = matches[0]
    line = text.count("\n", 0, match.start()) + 1
    indent = match.group("indent")

    # The update moves out of the chain branch, under a condition of its own
    # that stands for chain, so pair_count and stream still see the real one.
    replacement = (
        f"{indent}if (1'b{stuck_at}) begin\n"
        f"{match.group('update')}"
        f"{indent}end\n"
        f"{indent}if (chain) begin\n"
        f"{match.group('head')}"
    )
    text = text[:match.start()] + replacement + text[match.end():]

    text, renamed = re.subn(r"^module lane_ctrl\b", "module lane_ctrl_mutant", text, flags=re.M)
    if renamed != 1:
        sys.exit("mutate_lane_ctrl: module lane_ctrl not found")
    return text, line


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", type=Path, help="rtl/lane_ctrl.sv")
    parser.add_argument("output", type=Path, help="mutated copy, module lane_ctrl_mutant")
    parser.add_argument("--stuck-at", choices=("0", "1"), default="1",
                        help="value that chain takes in the pair_cycles update (1 is the sign-off mutant)")
    args = parser.parse_args()

    text, line = mutate(args.source.read_text(), args.stuck_at)
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(text)
    print(f"{args.output}: chain stuck at {args.stuck_at} in the pair_cycles update of {args.source}:{line}")


if __name__ == "__main__":
    main()
