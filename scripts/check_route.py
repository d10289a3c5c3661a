#!/usr/bin/env python3
"""Fails on what the routed database must not have, unless the list of open items names it."""

import argparse
import re
import sys
from pathlib import Path

CHECKS = ("constrained", "sdc", "macros", "grid", "routing", "slack", "clocks")

# Notices that reading two modes always prints, because a mode is created before its
# scenes and a command that names no scene takes the first.
MODE_NOTICES = {"STA-1556", "STA-3373"}


def read_items(path):
    """Findings of the layout session; a file without its last line comes from a session that broke off."""
    text = Path(path).read_text() if Path(path).is_file() else ""
    lines = text.splitlines()
    if not lines or lines[-1] != "complete":
        raise SystemExit(f"check route: FAIL: {path} is missing or incomplete, so the layout session did not finish")
    items = []
    for number, line in enumerate(lines[:-1], 1):
        fields = line.split("\t")
        if len(fields) != 3 or fields[0] not in CHECKS:
            raise SystemExit(f"check route: FAIL: {path}:{number}: unreadable line {line!r}")
        items.append(tuple(fields))
    return items


def constraint_warnings(path):
    """Warnings and errors that reading the constraints printed, between the session's markers."""
    text = Path(path).read_text(errors="replace") if Path(path).is_file() else ""
    found = re.search(r"^check: constraints begin$(.*?)^check: constraints end$", text, re.M | re.S)
    if not found:
        raise SystemExit(f"check route: FAIL: {path} does not show the constraints being read")
    items = []
    for line in found.group(1).splitlines():
        message = re.match(r"^\[?(WARNING|ERROR)[ \]]\s*(\S+)?\]?\s*(.*)", line)
        if message:
            code = (message.group(2) or "").strip("[]")
            if code not in MODE_NOTICES:
                items.append(("sdc", f"unmatched/{code}", message.group(3).strip()))
        elif line.startswith(("Warning:", "Error:")):
            items.append(("sdc", "unmatched/warning", line.split(":", 1)[1].strip()))
    return items


def matches(pattern, name):
    return re.fullmatch(".*".join(map(re.escape, pattern.split("*"))), name) is not None


def read_pending(path, design):
    """Rows 'NAME:CHECK:ITEM reason' for this design and the checks above."""
    rows = []
    if path is None or not Path(path).is_file():
        return rows
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        key, _, reason = line.strip().partition(" ")
        parts = key.split(":", 2)
        if len(parts) < 2 or parts[1] not in CHECKS or not matches(parts[0], design):
            continue
        rows.append((parts[1], parts[2] if len(parts) == 3 else "*", reason.strip(), key))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--items", required=True, help="findings written by the layout session")
    parser.add_argument("--log", required=True, help="log of the layout session")
    parser.add_argument("--pending", default=None, help="list of open items")
    parser.add_argument("--design", default="chest")
    args = parser.parse_args()

    items = read_items(args.items) + constraint_warnings(args.log)
    rows = read_pending(args.pending, args.design)

    failed, open_items = [], []
    for check, name, detail in items:
        row = next((row for row in rows if row[0] == check and matches(row[1], name)), None)
        if row:
            open_items.append((check, name, detail, row[3]))
        else:
            failed.append((check, name, detail))

    for check, name, detail, key in open_items:
        print(f"check route: open   {args.design}:{check}:{name}  {detail}  (listed as {key})")
    shown = 10
    for check in CHECKS:
        of_check = [item for item in failed if item[0] == check]
        for _, name, detail in of_check[:shown]:
            print(f"check route: FAIL   {args.design}:{check}:{name}  {detail}")
        if len(of_check) > shown:
            print(f"check route: FAIL   and {len(of_check) - shown} more under {args.design}:{check}")
    counts = {check: sum(1 for item in items if item[0] == check) for check in CHECKS}
    print("check route: " + ", ".join(f"{check} {count}" for check, count in counts.items()))
    if failed:
        print(f"check route: FAIL, {len(failed)} findings are not on the list of open items")
        sys.exit(1)
    print(f"check route: pass, {len(open_items)} findings on the list of open items")


if __name__ == "__main__":
    main()
