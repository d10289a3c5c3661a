#!/usr/bin/env python3
"""Build and run the capture, phase and readout unit benches."""

import argparse
import os
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))

BENCHES = {
    "tb_capture": ["rtl/capture.sv", "rtl/phase.sv", "tests/unit/front/tb_capture.sv"],
    "tb_phase": ["rtl/phase.sv", "tests/unit/front/tb_phase.sv"],
    "tb_readout": ["rtl/readout.sv", "tests/unit/front/tb_readout.sv"],
}

RUNS = [
    ("tb_capture", []),
    ("tb_capture", ["+rate=100", "+seed=5"]),
    ("tb_phase", []),
    ("tb_phase", ["+restart"]),
    ("tb_readout", []),
    ("tb_readout", ["+seed=9"]),
]

# Copies of a unit made bad on purpose in the work folder, each of which one
# run must fail with the given text: name, bench, file, text and its
# replacement, plusargs, text of the failure
BAD_COPIES = [
    ("sequence_kept", "tb_phase", "rtl/phase.sv",
     "        if (rst || start) begin\n            stepping <= 1'b0;",
     "        if (1'b0) begin\n            stepping <= 1'b0;",
     ["+restart"], "): theta "),
    ("one_bank", "tb_readout", "rtl/readout.sv",
     "(next_address[0] || groups_open != 2'd2)",
     "(next_address[0] || groups_open == 2'd0)",
     [], "idle cycles with ready high"),
]


def build(work, top, name=None, files=None):
    folder = os.path.join(work, "build", name or top)
    os.makedirs(folder, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", top, "-Mdir", folder, "-o", top]
    command += files or [os.path.join(ROOT, path) for path in BENCHES[top]]
    result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    if result.returncode != 0:
        print(result.stdout[-3000:], result.stderr[-3000:])
        return None
    return os.path.join(folder, top)


def run(binary, vectors, plusargs):
    try:
        result = subprocess.run([binary, f"+vectors={vectors}"] + plusargs, capture_output=True,
                                text=True, timeout=300)
    except subprocess.TimeoutExpired:
        return False, "timeout"
    lines = [line for line in result.stdout.splitlines() if line.startswith(("PASS", "FAIL"))]
    passed = result.returncode == 0 and bool(lines) and lines[-1].startswith("PASS") \
        and not any(line.startswith("FAIL") for line in lines)
    return passed, "\n".join(lines[-6:]) if lines else result.stdout[-2000:] + result.stderr[-2000:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "unit", "front"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--vectors", help="use these vectors instead of generating them")
    args = parser.parse_args()

    if shutil.which("verilator") is None:
        print("FAIL: verilator not found")
        return 1

    vectors = args.vectors
    if vectors is None:
        vectors = os.path.join(args.work, "vectors")
        generate = [sys.executable, os.path.join(HERE, "front_vectors.py"), vectors, str(args.seed)]
        if subprocess.run(generate).returncode != 0:
            print("FAIL: vector generation")
            return 1

    binaries = {}
    for top in BENCHES:
        binaries[top] = build(args.work, top)
        if binaries[top] is None:
            print(f"FAIL: {top} does not build")
            return 1

    failures = 0
    for top, plusargs in RUNS:
        passed, text = run(binaries[top], vectors, plusargs)
        name = " ".join([top] + plusargs)
        print(f"{'PASS' if passed else 'FAIL'} {name}")
        if not passed:
            print(text)
            failures += 1

    for name, top, path, text, replacement, plusargs, message in BAD_COPIES:
        source = open(os.path.join(ROOT, path)).read()
        if source.count(text) != 1:
            print(f"FAIL {name}: the text to replace is not in {path} exactly once")
            failures += 1
            continue
        copy = os.path.join(args.work, name, os.path.basename(path))
        os.makedirs(os.path.dirname(copy), exist_ok=True)
        with open(copy, "w") as handle:
            handle.write(source.replace(text, replacement))
        files = [copy if entry == path else os.path.join(ROOT, entry) for entry in BENCHES[top]]
        binary = build(args.work, top, name, files)
        if binary is None:
            print(f"FAIL {name}: the copy does not build")
            failures += 1
            continue
        passed, text_out = run(binary, vectors, plusargs)
        if passed or message not in text_out:
            print(f"FAIL {name}: {top} {' '.join(plusargs)} on {copy} must fail with \"{message}\"")
            print(text_out)
            failures += 1
        else:
            first = next(line for line in text_out.splitlines() if message in line)
            print(f"PASS {name}: {top} {' '.join(plusargs)} fails on the copy: {first}")

    print("front unit benches:", "PASS" if failures == 0 else f"FAIL ({failures} runs)")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
