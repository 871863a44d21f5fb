#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
lanes=${LANES:-8}
build=${BUILD_DIR:-$root/build/front}/lanes$lanes
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
    --x-initial unique --x-assign unique -GLANES="$lanes" \
    --top-module front_tb -Mdir "$build/obj" -o front_tb \
    "$root/tests/unit/sg13g2_slgcp_1.sv" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
    "$root/rtl/sram_256x64.sv" \
    "$root/rtl/clock_gate.sv" \
    "$root/rtl/snap_stage.sv" \
    "$root/rtl/corner_turn.sv" \
    "$root/rtl/operand_xbar.sv" \
    "$root/rtl/corr_lane.sv" \
    "$root/rtl/cov_bank.sv" \
    "$root/tests/unit/front/front_tb.sv" >"$build/build.log" 2>&1 || { cat "$build/build.log"; exit 1; }
"$build/obj/front_tb" +verilator+rand+reset+2 "$@"
