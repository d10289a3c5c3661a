#!/usr/bin/env bash
# Buffer port multiplexer bench; usage: run.sh [build folder]
set -euo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
build="$(mkdir -p "${1:-$root/build/unit/buffer}" && cd "${1:-$root/build/unit/buffer}" && pwd)"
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

# A source found in the run's own folder replaces the one in rtl/.
write_list() {
    local folder="$1"
    local list="$folder/files.f"
    {
        echo "$here/tb_buffer.sv"
        for module in buffer macro_gate_check clock_gate ram_256x128; do
            if [[ -f "$folder/$module.sv" ]]; then
                echo "$folder/$module.sv"
            else
                echo "$rtl/$module.sv"
            fi
        done
        echo "$rtl/macros/fakeram_256x128.v"
        echo "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"
    } >"$list"
    echo "$list"
}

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
    command="${command//\{top\}/tb_buffer}"
    read -ra words <<<"$command"
    timeout 300 "${words[@]}" +seed="$seed" >"$log" 2>&1 || status=$?
    if [[ $status -eq 0 ]] && grep -qx "BENCH PASS" "$log" && ! grep -qE "^ERROR|rror:" "$log"; then
        result=pass
    fi

    if [[ $expect == pass && $result == pass ]]; then
        echo "ok   $name: $(grep -m1 'pin checks' "$log")"
    elif [[ $expect == fail && $result == fail ]] && grep -q "$message" "$log"; then
        echo "ok   $name fails as it must: $(grep -m1 "$message" "$log")"
    else
        echo "FAIL $name: $result (exit $status), expected $expect${message:+ with \"$message\"} (log $log)"
        grep -m5 -E 'ERROR|rror' "$log" || tail -n 5 "$log"
        failures=$((failures + 1))
    fi
}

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

for seed in 1 2; do
    rm -f "$build/good_seed$seed"/*.sv
    run_bench "good_seed$seed" pass "" "$seed"
done

# Macro 2 writes on every access, as sign-off's mutant 94 of the release 1.5
# draw: each read also overwrites the word it reads
if bad_copy write_on_read buffer 's/assign write_enable = (select_capture\[m\] \&\& capture_we\[m\])/assign write_enable = (m == 2) || (select_capture[m] \&\& capture_we[m])/'; then
    run_bench write_on_read fail "macro 2 write_enable 1, expected 0" 1
fi

# Readout reads from the despread requests' addresses
if bad_copy wrong_address buffer 's/| ({8{select_readout\[m\]}} \& readout_addr\[m\])/| ({8{select_readout[m]}} \& despread_addr[m])/'; then
    run_bench wrong_address fail "address" 1
fi

if [[ $failures -ne 0 ]]; then
    echo "FAIL $failures buffer runs"
    exit 1
fi
echo "PASS buffer benches"
