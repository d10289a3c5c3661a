#!/usr/bin/env bash
# Derotate, despread and arithmetic unit benches in Verilator; usage: run.sh [build folder]
set -euo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
build="$(mkdir -p "${1:-$root/build/unit/despread}" && cd "${1:-$root/build/unit/despread}" && pwd)"
rtl="$root/rtl"
cells="${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}/verilog/stdcell"
jobs="${JOBS:-4}"

arith_sources=(
    "$rtl/gen/phase_rom.sv"
    "$rtl/prefix_adder.sv"
    "$rtl/booth_product.sv"
    "$rtl/rotator_digits.sv"
    "$rtl/rotator_core.sv"
    "$rtl/complex_rotator.sv"
)
memory_sources=(
    "$rtl/macros/fakeram_256x128.v"
    "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"
    "$rtl/clock_gate.sv"
    "$rtl/macro_gate_check.sv"
    "$rtl/ram_256x128.sv"
)
despread_sources=(
    "${arith_sources[@]}"
    "$rtl/compressor_3to2.sv"
    "$rtl/accumulate_pair.sv"
    "$rtl/despread.sv"
    "${memory_sources[@]}"
)
derotate_sources=(
    "${arith_sources[@]}"
    "$rtl/compressor_3to2.sv"
    "$rtl/accumulate_pair.sv"
    "$rtl/despread.sv"
    "$rtl/derotate.sv"
    "${memory_sources[@]}"
)

build_bench() {
    local top="$1"
    shift
    verilator --binary --timing -j "$jobs" --x-assign unique --x-initial unique \
        -Wno-fatal -Wno-lint -Wno-style \
        --Mdir "$build/$top" --top-module "$top" -o "$top" "$@" >"$build/$top.build.log" 2>&1 \
        || { cat "$build/$top.build.log"; echo "FAIL build of $top"; exit 1; }
}

# One bench run, which must pass or fail as its third argument says
failures=0
run_bench() {
    local name="$1" binary="$2" expect="$3"
    shift 3
    local log="$build/$name.log"
    local status=0
    local result
    "$binary" +verilator+rand+reset+2 +verilator+seed+7 "$@" >"$log" 2>&1 || status=$?
    if [[ $status -eq 0 ]] && grep -q '^PASS' "$log"; then
        result=pass
    else
        result=fail
    fi
    if [[ $result == "$expect" ]]; then
        echo "ok   $name ($result as expected): $(grep -m1 -E 'cycles after start|checked' "$log" || true)"
    else
        echo "FAIL $name: $result, expected $expect (log $log)"
        grep -m5 -E 'ERROR|FAIL|%Error' "$log" || tail -5 "$log"
        failures=$((failures + 1))
    fi
}

build_bench tb_arith "$here/tb_arith.sv" "${arith_sources[@]}"
build_bench tb_despread "$here/tb_despread.sv" "${despread_sources[@]}"
build_bench tb_derotate "$here/tb_derotate.sv" "${derotate_sources[@]}"

rotations=20000
python3 "$here/gen_vectors.py" arith "$build/arith" --seed 3 --count "$rotations"
run_bench arith "$build/tb_arith/tb_arith" pass +case="$build/arith" +rotations="$rotations"

for ltf in 1 2 4; do
    for seed in 1 2; do
        case_name="ltf${ltf}_seed${seed}"
        python3 "$here/gen_vectors.py" despread "$build/$case_name" --ltf "$ltf" --seed "$((ltf * 10 + seed))"
        run_bench "$case_name" "$build/tb_despread/tb_despread" pass +case="$build/$case_name"
    done
done

for ltf in 1 2 4; do
    for seed in 1 2 3; do
        case_name="derotate_ltf${ltf}_seed${seed}"
        python3 "$here/gen_vectors.py" derotate "$build/$case_name" --ltf "$ltf" --seed "$((ltf * 10 + seed))"
        run_bench "$case_name" "$build/tb_derotate/tb_derotate" pass +case="$build/$case_name" +seed="$seed"
    done
done

# A corrupted expected rotation and corrupted buffer words must be caught
python3 "$here/gen_vectors.py" arith "$build/arith_corrupt" --seed 3 --count "$rotations" --corrupt
run_bench arith_corrupt "$build/tb_arith/tb_arith" fail +case="$build/arith_corrupt" +rotations="$rotations"
python3 "$here/gen_vectors.py" despread "$build/corrupt" --ltf 4 --seed 5 --corrupt
run_bench corrupt "$build/tb_despread/tb_despread" fail +case="$build/corrupt"
python3 "$here/gen_vectors.py" derotate "$build/derotate_corrupt" --ltf 4 --seed 5 --corrupt
run_bench derotate_corrupt "$build/tb_derotate/tb_derotate" fail +case="$build/derotate_corrupt" +seed=5

if [[ $failures -ne 0 ]]; then
    echo "FAIL $failures derotate, despread and arithmetic unit runs"
    exit 1
fi
echo "PASS derotate, despread and arithmetic unit benches"
