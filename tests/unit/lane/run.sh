#!/usr/bin/env bash
# Lane unit benches in Verilator; usage: run.sh [build folder]
set -euo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
build="$(mkdir -p "${1:-$root/build/unit/lane}" && cd "${1:-$root/build/unit/lane}" && pwd)"
rtl="$root/rtl"
cells="${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}/verilog/stdcell"
jobs="${JOBS:-4}"

engine_sources=(
    "$rtl/sdf_butterfly.sv"
    "$rtl/dft8_combine.sv"
    "$rtl/twiddle_multiplier.sv"
    "$rtl/dft_engine.sv"
)
lane_sources=(
    "${engine_sources[@]}"
    "$rtl/gen/lane_phase_table.sv"
    "$rtl/booth_product.sv"
    "$rtl/rotator_digits.sv"
    "$rtl/rotator_core.sv"
    "$rtl/complex_rotator.sv"
    "$rtl/transpose4.sv"
    "$rtl/window_mask.sv"
    "$rtl/macros/fakeregfile_128x64.v"
    "$rtl/macros/fakeregfile_64x64.v"
    "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"
    "$rtl/clock_gate.sv"
    "$rtl/macro_gate_check.sv"
    "$rtl/regfile_128x64.sv"
    "$rtl/regfile_64x64.sv"
    "$rtl/lane_store.sv"
    "$rtl/lane_ctrl.sv"
    "$rtl/lane.sv"
    "$rtl/macros/fakeram_256x128.v"
)

# Builds a bench into a folder of the same name, or of the name in $bench_folder
build_bench() {
    local top="$1"
    local name="${bench_folder:-$1}"
    shift
    verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
        --Mdir "$build/$name" --top-module "$top" -o "$top" "$@" >"$build/$name.build.log" 2>&1 \
        || { cat "$build/$name.build.log"; echo "FAIL build of $name"; exit 1; }
}

# Runs one bench; the last argument says whether it must pass or fail.
failures=0
run_bench() {
    local name="$1" expect="$2"
    shift 2
    local log="$build/$name.log"
    # The simulator's own report follows $finish on lines that begin with "-"
    if timeout 300 "$@" >"$log" 2>&1 && grep -v "^-" "$log" | tail -n 1 | grep -qx "BENCH PASS"; then
        result=pass
    else
        result=fail
    fi
    grep -v "^-" "$log" | tail -n 3
    if [ "$result" = "$expect" ]; then
        echo "ok   $name ($result as expected)"
    else
        echo "FAIL $name ($result, expected $expect)"
        failures=$((failures + 1))
    fi
}

build_bench dft_engine_tb "$here/dft_engine_tb.sv" "${engine_sources[@]}"
build_bench lane_phase_table_tb "$here/lane_phase_table_tb.sv" "$rtl/gen/lane_phase_table.sv" "$rtl/gen/phase_rom.sv"
build_bench lane_tb "$here/lane_tb.sv" "${lane_sources[@]}"

# Rotator tables over every phase they see, then against a neighbouring phase
run_bench phase_tables pass "$build/lane_phase_table_tb/lane_phase_table_tb"
run_bench phase_tables_bad fail "$build/lane_phase_table_tb/lane_phase_table_tb" +corrupt

# Engine in each kind of transform, then one deliberately wrong model value
python3 "$here/lane_vectors.py" "$build/engine" --seed 11 --blocks 32 --ltf 4
for name in engine32_inverse engine32_forward engine16_inverse engine16_forward; do
    run_bench "$name" pass "$build/dft_engine_tb/dft_engine_tb" "+dir=$build/engine" "+case=$name"
done
python3 "$here/lane_vectors.py" "$build/engine_bad" --seed 11 --blocks 4 --ltf 1 --corrupt
run_bench engine32_inverse_bad fail "$build/dft_engine_tb/dft_engine_tb" "+dir=$build/engine_bad" "+case=engine32_inverse"

# Lanes: each LTF count, window edge cases, one wrong model word
run_case() {
    local name="$1" expect="$2"
    shift 2
    python3 "$here/lane_vectors.py" "$build/$name" --lane-only "$@"
    run_bench "$name" "$expect" "$build/lane_tb/lane_tb" "+dir=$build/$name"
}

run_case lane_ltf4 pass --seed 21 --ltf 4
run_case lane_ltf2 pass --seed 22 --ltf 2
run_case lane_ltf1 pass --seed 23 --ltf 1
run_case lane_window_full pass --seed 24 --ltf 2 --start 0 --length 512
run_case lane_window_one pass --seed 25 --ltf 1 --start 511 --length 1
run_case lane_window_wrap pass --seed 26 --ltf 4 --start 500 --length 40
run_case lane_bad fail --seed 27 --ltf 1 --corrupt

# Two runs in a row without reset, four streams and then one
python3 "$here/lane_vectors.py" "$build/lane_first" --lane-only --seed 28 --ltf 4
python3 "$here/lane_vectors.py" "$build/lane_second" --lane-only --seed 29 --ltf 1 --start 7 --length 100
run_bench lane_again pass "$build/lane_tb/lane_tb" "+dir=$build/lane_first" "+again=$build/lane_second"

# Rotator clock gate held open in a copy of the lane. The streams stay exact,
# so only the rotator clock check can fail it.
open_copy="$build/rotator_clock_open"
mkdir -p "$open_copy"
sed 's/(rotator_enable || rst)/(1'"'"'b1)/' "$rtl/lane.sv" >"$open_copy/lane.sv"
if cmp -s "$rtl/lane.sv" "$open_copy/lane.sv"; then
    echo "FAIL rotator_clock_open: the rotator gate enable was not found in lane.sv"
    failures=$((failures + 1))
else
    open_sources=()
    for file in "${lane_sources[@]}"; do
        if [[ $file == "$rtl/lane.sv" ]]; then
            file="$open_copy/lane.sv"
        fi
        open_sources+=("$file")
    done
    bench_folder=lane_tb_open build_bench lane_tb "$here/lane_tb.sv" "${open_sources[@]}"
    run_bench rotator_clock_open fail "$build/lane_tb_open/lane_tb" "+dir=$build/lane_ltf4"
    if ! grep -q "^rotator clock of lane 0: .* outside F1 and I1" "$build/rotator_clock_open.log" \
        || grep -q "^stream " "$build/rotator_clock_open.log"; then
        echo "FAIL rotator_clock_open: the copy did not fail on the rotator clock alone"
        failures=$((failures + 1))
    fi
fi

if [ "$failures" -ne 0 ]; then
    echo "lane benches: $failures failed"
    exit 1
fi
echo "lane benches: all passed"
