#!/bin/bash
# engine unit bench: check the cases against the model, build, run and check the figures
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/engine
build=${BUILD_DIR:-$root/build/engine}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
export TMPDIR=/tmp
export OPENBLAS_NUM_THREADS=1

mkdir -p "$build"
python3 "$here/make_cases.py" --out "$build/cases" > "$build/cases.txt"
for file in raw vectors settings clamp; do
    if ! cmp -s "$build/cases/$file.hex" "$here/cases/$file.hex"; then
        echo "FAIL: tests/unit/engine/cases/$file.hex differs from what the model writes now"
        exit 1
    fi
done

verilator --binary --timing -j 2 -O2 -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
    --top-module engine_tb --Mdir "$build/obj" -o engine_tb \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
    "$here/../sg13g2_slgcp_1.sv" \
    "$root/rtl/clock_gate.sv" \
    "$root/rtl/sram_256x64.sv" \
    "$root/rtl/cmac.sv" \
    "$root/rtl/cordic.sv" \
    "$root/rtl/jacobi_engine.sv" \
    "$here/engine_tb.sv" > "$build/verilator.log" 2>&1 \
    || { tail -30 "$build/verilator.log"; exit 1; }

failed=0
run() {
    local name=$1
    shift
    (cd "$root" && "$build/obj/engine_tb" "$@") > "$build/$name.log" 2>&1 || true
    grep '^BENCH' "$build/$name.log" | tail -1 | grep -q '^BENCH PASS' && ! grep -q 'BENCH FAIL' "$build/$name.log"
}

for latency in 2 8; do
    if run "latency_$latency" +copy_latency="$latency"; then
        echo "latency $latency: pass"
        grep '^FIGURE' "$build/latency_$latency.log" | sort -u
    else
        echo "latency $latency: FAIL"
        grep 'BENCH FAIL' "$build/latency_$latency.log" | head -5
        failed=1
    fi
done

# the bench must reject one wrong expected bit and a rotation over a tighter bound
rm -rf "$build/bad_cases"
cp -r "$here/cases" "$build/bad_cases"
sed -i '1s/^\(.\)\(.*\)$/\2\1/' "$build/bad_cases/vectors.hex"
if run bad_expected +cases="$build/bad_cases"; then
    echo "bad_expected was not rejected"
    failed=1
fi
if run tight_bound +bound=81; then
    echo "a bound of 81 cycles was not rejected"
    failed=1
fi

[ "$failed" = 0 ] && echo "ENGINE UNIT PASS" || { echo "ENGINE UNIT FAIL"; exit 1; }
