#!/usr/bin/env python3
"""Give a hand-off view a header that names its make target in place of the writer's."""
import argparse
import re
import sys

COMMENT = {".lef": "# {}", ".lib": "/* {} */", ".sdc": "# {}"}
WRITER_LINE = re.compile(r"^(#|/\*)\s*generated-by:.*$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("view")
    parser.add_argument("--target", required=True, help="make target that writes the view")
    args = parser.parse_args()

    suffix = "." + args.view.rsplit(".", 1)[-1]
    if suffix not in COMMENT:
        sys.exit(f"{args.view}: no comment syntax known for {suffix}")
    with open(args.view) as view:
        lines = view.read().split("\n")
    if not lines or not WRITER_LINE.match(lines[0]):
        sys.exit(f"{args.view}: the first line is not the writer's generated-by line")

    # The header names no date or version, so that it stays identical between builds.
    lines[0] = COMMENT[suffix].format(f"Generated file, written by 'make {args.target}' from the routed chest block; do not edit.")
    with open(args.view, "w") as view:
        view.write("\n".join(lines))


if __name__ == "__main__":
    main()
