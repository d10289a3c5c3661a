#!/usr/bin/env bash
# Control unit bench in Verilator; usage: run.sh [build folder]
set -euo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
build="$(mkdir -p "${1:-$root/build/unit/ctrl}" && cd "${1:-$root/build/unit/ctrl}" && pwd)"
rtl="$root/rtl"
jobs="${JOBS:-4}"

# The reset bypass is a kit cell, whose model the kit ships; it comes last,
# since it sets its own timescale for the files after it.
cells="${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}/verilog/stdcell"

common=(
    "$rtl/reset_sync.sv"
    "$rtl/handshake_sender.sv"
    "$rtl/handshake_receiver.sv"
    "$rtl/apb_regs.sv"
    "$rtl/core_ctrl.sv"
    "$here/tb_ctrl.sv"
    "$cells/asap7sc7p5t_AO_RVT_TT_201020.v"
)

# The second build replaces the synchronizers with a model whose latency
# varies by one cycle, as metastability can make it.
build_bench() {
    local name="$1"
    shift
    verilator --binary --timing -j "$jobs" --timescale 1ps/1ps --x-assign unique --x-initial unique \
        -Wno-fatal -Wno-lint -Wno-style \
        --Mdir "$build/$name" --top-module tb_ctrl -o tb_ctrl "$@" "${common[@]}" >"$build/$name.build.log" 2>&1 \
        || { cat "$build/$name.build.log"; echo "FAIL build of $name"; exit 1; }
}

build_bench plain "$rtl/sync_2ff.sv"
build_bench jitter "$here/sync_2ff_jitter.sv"

# Runs the bench once; the second argument says whether it must pass or fail
failures=0
run_bench() {
    local name="$1" binary="$2" expect="$3"
    shift 3
    local log="$build/$name.log"
    local status=0
    local result=fail
    timeout 600 "$build/$binary/tb_ctrl" +verilator+rand+reset+2 "$@" >"$log" 2>&1 || status=$?
    if [[ $status -eq 0 ]] && grep -qx PASS "$log" && ! grep -qx FAIL "$log"; then
        result=pass
    fi
    if [[ $result == "$expect" ]]; then
        echo "ok   $name ($result as expected): $(grep -m1 'checks,' "$log" || true)"
    else
        echo "FAIL $name: $result, expected $expect (log $log)"
        grep -m5 -E 'ERROR|%Error' "$log" || tail -n 5 "$log"
        failures=$((failures + 1))
    fi
}

for seed in 1 2; do
    run_bench "plain_seed$seed" plain pass +verilator+seed+"$seed" +seed="$seed" +below_minimum
done
for seed in 3 4; do
    run_bench "jitter_seed$seed" jitter pass +verilator+seed+"$seed" +seed="$seed"
done

# A core reset shorter than its minimum length must be caught
run_bench short_reset plain fail +verilator+seed+5 +seed=5 +test=short_reset

if [[ $failures -ne 0 ]]; then
    echo "FAIL $failures control unit runs"
    exit 1
fi
echo "PASS control unit benches"
