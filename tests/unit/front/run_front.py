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
    ("tb_readout", []),
    ("tb_readout", ["+seed=9"]),
]


def build(work, top):
    folder = os.path.join(work, "build", top)
    os.makedirs(folder, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", top, "-Mdir", folder, "-o", top]
    command += [os.path.join(ROOT, path) for path in BENCHES[top]]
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
    print("front unit benches:", "PASS" if failures == 0 else f"FAIL ({failures} runs)")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
