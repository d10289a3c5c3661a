#!/usr/bin/env bash
# Macro clock gate bench; usage: run.sh [build folder]
set -euo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
build="$(mkdir -p "${1:-$root/build/unit/macro_gates}" && cd "${1:-$root/build/unit/macro_gates}" && pwd)"
rtl="$root/rtl"
cells="${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}/verilog/stdcell"

# The simulator command comes from tools/tools.mk, with {files} for the file
# list and {top} for the bench.
if [[ -z "${SIMULATOR:-}" ]]; then
    echo "FAIL: SIMULATOR is not set"
    exit 1
fi
if [[ ! -f "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" ]]; then
    echo "FAIL: no clock gate model in $cells"
    exit 1
fi

# Writes the file list of one run. A source found in the run's own folder
# replaces the one in rtl/.
write_list() {
    local folder="$1"
    local list="$folder/files.f"
    {
        echo "$here/macro_gates_tb.sv"
        for module in macro_gate_check clock_gate ram_256x128 regfile_128x64 regfile_64x64; do
            if [[ -f "$folder/$module.sv" ]]; then
                echo "$folder/$module.sv"
            else
                echo "$rtl/$module.sv"
            fi
        done
        echo "$rtl/macros/fakeram_256x128.v"
        echo "$rtl/macros/fakeregfile_128x64.v"
        echo "$rtl/macros/fakeregfile_64x64.v"
        echo "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"
    } >"$list"
    echo "$list"
}

# Runs the bench in a folder. A run that must pass ends with BENCH PASS and
# exit 0. A run that must fail must print the given message of the check.
failures=0
run_bench() {
    local name="$1" expect="$2" message="$3" seed="$4"
    local folder="$build/$name"
    local log="$folder/run.log"
    local list
    local command
    local status=0
    local result=fail

    mkdir -p "$folder"
    list="$(write_list "$folder")"
    command="${SIMULATOR//\{files\}/$list}"
    command="${command//\{top\}/macro_gates_tb}"
    read -ra words <<<"$command"
    timeout 300 "${words[@]}" +seed="$seed" >"$log" 2>&1 || status=$?
    if [[ $status -eq 0 ]] && grep -qx "BENCH PASS" "$log" && ! grep -q "macro clock edge" "$log"; then
        result=pass
    fi

    if [[ $expect == pass && $result == pass ]]; then
        echo "ok   $name: $(grep -m1 'read data checks' "$log")"
    elif [[ $expect == fail && $result == fail ]] && grep -q "$message" "$log"; then
        echo "ok   $name fails as it must: $(grep -m1 "$message" "$log")"
    else
        echo "FAIL $name: $result (exit $status), expected $expect${message:+ with \"$message\"} (log $log)"
        grep -m5 -E 'ERROR|rror' "$log" || tail -n 5 "$log"
        failures=$((failures + 1))
    fi
}

# Writes a bad copy of a source and makes sure that the edit took
bad_copy() {
    local name="$1" module="$2" edit="$3"
    mkdir -p "$build/$name"
    sed "$edit" "$rtl/$module.sv" >"$build/$name/$module.sv"
    if cmp -s "$rtl/$module.sv" "$build/$name/$module.sv"; then
        echo "FAIL $name: the edit '$edit' changed nothing in $module.sv"
        failures=$((failures + 1))
        return 1
    fi
}

# Wrappers as they are, two seeds
for seed in 1 2; do
    rm -f "$build/good_seed$seed"/*.sv
    run_bench "good_seed$seed" pass "" "$seed"
done

# Gate enable tied high: macro clock edges without an access
if bad_copy tied_high ram_256x128 's/\.enable      (chip_enable)/.enable      (1'"'"'b1)/'; then
    run_bench tied_high fail "macro clock edge without an access" 1
fi

# Read gate enabled by the write port: reads lose their edge
if bad_copy wrong_port regfile_128x64 '/u_read_gate/,/);/ s/(read_enable)/(write_enable)/'; then
    run_bench wrong_port fail "accesses but [0-9]* macro clock edges" 1
fi

# Inverted write data passes the gate check, so the reference arrays must
# catch it
if bad_copy bad_data ram_256x128 's/\.wd_in   (write_data)/.wd_in   (~write_data)/'; then
    run_bench bad_data fail "ram_256x128 read data" 1
fi

# A check that ignores test mode must fail in the bench's test-mode stretch,
# where every gate is open
if bad_copy no_test_mode macro_gate_check 's/test_mode === 1'"'"'b0 \&\& //'; then
    run_bench no_test_mode fail "macro clock edge without an access" 1
fi

if [[ $failures -ne 0 ]]; then
    echo "FAIL $failures macro gate runs"
    exit 1
fi
echo "PASS macro gate benches"
