#!/usr/bin/env python3
"""Writes phase with the in-flight condition of the symbol close stuck."""

import argparse
import re
import sys
from pathlib import Path

# The symbol close, which waits for the last products of the pending symbol
CLOSE = re.compile(r"^(?P<head>[ \t]*assign closing = pending && )!in_flight;$", re.M)


def mutate(text, stuck_at):
    matches = list(CLOSE.finditer(text))
    if len(matches) != 1:
        sys.exit(f"mutate_phase: expected one 'assign closing = pending && !in_flight;', found {len(matches)}")
    match = matches[0]
    line = text.count("\n", 0, match.start()) + 1
    text = text[:match.start()] + f"{match.group('head')}1'b{stuck_at};" + text[match.end():]

    text, renamed = re.subn(r"^module phase\b", "module phase_mutant", text, flags=re.M)
    if renamed != 1:
        sys.exit("mutate_phase: module phase not found")
    return text, line


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", type=Path, help="rtl/phase.sv")
    parser.add_argument("output", type=Path, help="mutated copy, module phase_mutant")
    parser.add_argument("--stuck-at", choices=("0", "1"), default="1",
                        help="value that !in_flight takes in the symbol close (1 is the sign-off mutant)")
    args = parser.parse_args()

    text, line = mutate(args.source.read_text(), args.stuck_at)
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(text)
    print(f"{args.output}: !in_flight stuck at {args.stuck_at} in the symbol close of {args.source}:{line}")


if __name__ == "__main__":
    main()
