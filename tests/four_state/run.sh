#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
build=${BUILD_DIR:-$root/build/four_state}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

mkdir -p "$build"
sources=$(cd "$root" && python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
files=()
for source in $sources; do
    files+=("$rtl/$(basename "$source")")
done

# the kit's functional sram model holds X until a written word is read, as the macro does at power-up
iverilog -g2012 -DFUNCTIONAL -s four_state_tb -o "$build/four_state.vvp" \
    "$root/tests/four_state/four_state_tb.sv" \
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
    "${files[@]}" > "$build/iverilog.log" 2>&1 \
    || { grep -v sorry "$build/iverilog.log" | tail -20; echo "FOUR-STATE FAIL: iverilog"; exit 1; }

# both release orders of the two resets, which are asserted together
failed=0
for order in hclk_first core_first; do
    status=0
    timeout 600 vvp -n "$build/four_state.vvp" "+$order" > "$build/four_state_$order.log" 2>&1 || status=$?
    grep -E '^(INFO|ERROR|FOUR-STATE)' "$build/four_state_$order.log" || true
    verdict=$(grep '^FOUR-STATE' "$build/four_state_$order.log" | tail -n 1 || true)
    if [ "$status" -ne 0 ] || [ "$verdict" != "FOUR-STATE PASS" ]; then
        [ -n "$verdict" ] || echo "FOUR-STATE FAIL: $order ended with status $status and no verdict"
        failed=1
    fi
done
exit $failed
