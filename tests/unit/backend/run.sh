#!/bin/bash
# projection unit bench: build, write the cases, run them and check the figures
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/backend}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
export TMPDIR=/tmp

mkdir -p "$build/cases"
python3 "$root/tests/unit/backend/cases.py" "$build/cases" > "$build/cases/list.txt"

verilator --binary --timing -j 2 -O2 -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    --top-module projection_tb --Mdir "$build/obj" -o projection_tb \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
    "$root/tests/unit/sg13g2_slgcp_1.sv" \
    "$root/rtl/clock_gate.sv" \
    "$root/rtl/sram_256x64.sv" \
    "$root/rtl/cov_output.sv" \
    "$root/rtl/projection_seq.sv" \
    "$root/tests/unit/backend/projection_tb.sv" > "$build/verilator.log" 2>&1 \
    || { tail -30 "$build/verilator.log"; exit 1; }

verilator --binary --timing -j 2 -O2 -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    --top-module backend_tb --Mdir "$build/obj_backend" -o backend_tb \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
    "$root/tests/unit/sg13g2_slgcp_1.sv" \
    "$root/rtl/clock_gate.sv" \
    "$root/rtl/sram_256x64.sv" \
    "$root/rtl/cmac.sv" \
    "$root/rtl/cordic.sv" \
    "$root/rtl/jacobi_engine.sv" \
    "$root/rtl/cov_output.sv" \
    "$root/rtl/projection_seq.sv" \
    "$root/rtl/cov_backend.sv" \
    "$root/tests/unit/backend/backend_tb.sv" > "$build/verilator_backend.log" 2>&1 \
    || { tail -30 "$build/verilator_backend.log"; exit 1; }

failed=0
worst_raw=0
worst_projected=0
while read -r name; do
    log=$build/cases/$name.log
    "$build/obj/projection_tb" +case="$build/cases/$name" > "$log" 2>&1 || true
    verdict=$(grep -E '^(PASS|FAIL)' "$log" | tail -1 || true)
    figures=$(grep '^RESULT' "$log" || true)
    echo "$name: ${verdict:-no verdict} ${figures#RESULT * }"
    raw=$(sed -n 's/.*worst_raw_cycles \([0-9]*\).*/\1/p' <<< "$figures")
    projected=$(sed -n 's/.*worst_projected_cycles \([0-9]*\).*/\1/p' <<< "$figures")
    if [ "$name" = bad_expected ]; then
        # the bench must reject a case with one wrong expected bit
        [[ "$verdict" == FAIL* ]] || { echo "bad_expected was not rejected"; failed=1; }
        continue
    fi
    [[ "$verdict" == PASS* ]] || failed=1

    # the limits hold with cov_ready high: raw at N = 1, projected under engine load
    case $name in
        raw_stream) worst_raw=$raw ;;
        contended_k*) [ "${projected:-0}" -gt "$worst_projected" ] && worst_projected=$projected ;;
    esac
done < "$build/cases/list.txt"

# cov_backend with the real engine
while read -r name; do
    log=$build/cases/$name.log
    "$build/obj_backend/backend_tb" +case="$build/cases/$name" > "$log" 2>&1 || true
    verdict=$(grep -E '^(PASS|FAIL)' "$log" | tail -1 || true)
    figures=$(grep '^RESULT' "$log" || true)
    echo "$name: ${verdict:-no verdict} ${figures#RESULT * }"
    [[ "$verdict" == PASS* ]] || failed=1
    projected=$(sed -n 's/.*worst_projected_cycles \([0-9]*\).*/\1/p' <<< "$figures")
    [ "${projected:-0}" -gt "$worst_projected" ] && worst_projected=$projected
done < "$build/cases/engine_list.txt"

echo "raw dump, grant to last entry taken: $worst_raw cycles (limit 288)"
echo "projected dump under engine load (stand-in and real engine), grant to last entry taken: $worst_projected cycles (limit 10368)"
[ "$worst_raw" -le 288 ] || failed=1
[ "$worst_projected" -le 10368 ] || failed=1
[ "$failed" -eq 0 ] && echo "backend unit tests PASS" || { echo "backend unit tests FAIL"; exit 1; }
