#!/usr/bin/env bash
# Split despread gate after a format error, chest-level bench; usage: run.sh [build folder]
set -euo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
build="$(mkdir -p "${1:-$root/build/unit/split_gate}" && cd "${1:-$root/build/unit/split_gate}" && pwd)"
cells="${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}/verilog/stdcell"

# The simulator command comes from tools/tools.mk, with {files} for the file
# list and {top} for the bench.
if [[ -z "${SIMULATOR:-}" ]]; then
    echo "FAIL: SIMULATOR is not set"
    exit 1
fi
for model in asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_AO_RVT_TT_201020.v; do
    if [[ ! -f "$cells/$model" ]]; then
        echo "FAIL: no cell model $cells/$model"
        exit 1
    fi
done

# Writes the file list of one run, the design's files from design.json. A
# chest.sv in the run's own folder replaces the one in rtl/.
write_list() {
    local folder="$1"
    local list="$folder/files.f"
    {
        echo "$here/split_gate_tb.sv"
        python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json" \
            | while read -r file; do
                if [[ $file == rtl/chest.sv && -f "$folder/chest.sv" ]]; then
                    echo "$folder/chest.sv"
                else
                    echo "$root/$file"
                fi
            done
        echo "$root/rtl/macros/fakeram_256x128.v"
        echo "$root/rtl/macros/fakeregfile_128x64.v"
        echo "$root/rtl/macros/fakeregfile_64x64.v"
        echo "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"
        echo "$cells/asap7sc7p5t_AO_RVT_TT_201020.v"
    } >"$list"
    echo "$list"
}

# Runs the bench in a folder on vectors written there. A run that must fail
# must print the given message.
failures=0
run_bench() {
    local name="$1" expect="$2" message="$3"
    shift 3
    local folder="$build/$name"
    local log="$folder/run.log"
    local list
    local command
    local status=0
    local result=fail

    mkdir -p "$folder"
    python3 "$here/vectors.py" "$folder/vectors" "$@" >"$folder/vectors.log" 2>&1 \
        || { cat "$folder/vectors.log"; echo "FAIL $name: vectors"; failures=$((failures + 1)); return; }
    list="$(write_list "$folder")"
    command="${SIMULATOR//\{files\}/$list}"
    command="${command//\{top\}/split_gate_tb}"
    read -ra words <<<"$command"
    timeout 300 "${words[@]}" +dir="$folder/vectors" >"$log" 2>&1 || status=$?
    if [[ $status -eq 0 ]] && grep -qx "BENCH PASS" "$log"; then
        result=pass
    fi

    if [[ $expect == pass && $result == pass ]]; then
        echo "ok   $name: $(cat "$folder/vectors.log")"
        grep -E '^(phase clock stopped|hold:)' "$log" | sed 's/^/     /'
    elif [[ $expect == fail && $result == fail ]] && grep -q "$message" "$log"; then
        echo "ok   $name fails as it must: $(grep -m1 "$message" "$log" | cut -c1-160)"
    else
        echo "FAIL $name: $result (exit $status), expected $expect${message:+ with \"$message\"} (log $log)"
        grep -m8 'ERROR' "$log" || tail -n 5 "$log"
        failures=$((failures + 1))
    fi
}

# Format errors while derotation holds a read and a write of symbol 1
rm -f "$build/read_held/chest.sv" "$build/write_held/chest.sv" "$build/wrong_beat/chest.sv"
run_bench read_held pass "" --kind index --symbol 2 --tone 200
run_bench write_held pass "" --kind tlast --symbol 2 --tone 201

# The borrowed gate left running after the error must break the hold
mkdir -p "$build/gate_runs_on"
sed 's/(despread_active || (rotate \&\& phase_active) || rst)/(despread_active || rotate || rst)/' \
    "$root/rtl/chest.sv" >"$build/gate_runs_on/chest.sv"
if cmp -s "$root/rtl/chest.sv" "$build/gate_runs_on/chest.sv"; then
    echo "FAIL gate_runs_on: the despread_clk enable was not found in chest.sv"
    failures=$((failures + 1))
else
    run_bench gate_runs_on fail "ERROR hold: u_despread\." --kind tlast --symbol 2 --tone 201
fi

# One wrong bit in the model's beats must fail the output comparison
run_bench wrong_beat fail "beat 300: got" --kind index --symbol 2 --tone 200 --corrupt

if [[ $failures -ne 0 ]]; then
    echo "FAIL $failures split gate runs"
    exit 1
fi
echo "PASS split gate benches"
