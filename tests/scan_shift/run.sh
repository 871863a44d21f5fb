#!/bin/bash
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=${1:?usage: run.sh NETLIST [BUILD_DIR]}
build=${2:-$root/build/netcheck/scan_shift}
lib=$FLOW_HOME/platforms/ihp-sg13g2/lib
[ -f "$netlist" ] || { echo "scan shift: $netlist does not exist"; exit 1; }
netlist=$(realpath "$netlist")

mkdir -p "$build"
python3 "$root/tests/scan_shift/prepare.py" "$netlist" "$build" \
    "$lib/sg13g2_stdcell_typ_1p20V_25C.lib" \
    "$lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib"

# the netlist's flops start from random values, which the flush must clear
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --build-jobs 4 -O1 \
    --top-module scan_shift_tb -Mdir "$build/obj" -o scan_shift_tb -I"$build" \
    "$build/cells.v" "$netlist" "$root/tests/scan_shift/scan_shift_tb.sv" \
    >"$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }
"$build/obj/scan_shift_tb" +verilator+rand+reset+2 +verilator+seed+7 | tee "$build/sim.log"
grep -q '^scan shift: PASS' "$build/sim.log"
