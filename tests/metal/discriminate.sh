#!/bin/bash
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
usage="usage: discriminate.sh rtl|netlist BASE METAL BUILD_DIR [committed] [patched]"
view=${1:?$usage}
base=${2:?$usage}
metal=${3:?$usage}
build=${4:?$usage}
shift 4
runs=("$@")
[ ${#runs[@]} -gt 0 ] || runs=(committed patched)
[ "$view" = rtl ] || [ "$view" = netlist ] || { echo "$usage"; exit 2; }

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
liberty=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
period=$(python3 -c "import json; print(json.load(open('$root/design.json'))['clocks'][0]['period_ns'])")
sources=$(python3 -c "import json; print(' '.join(json.load(open('$root/design.json'))['files']))")
mkdir -p "$build"

# design files of one revision, from an RTL folder or a netlist
design_files() {
    local design=$1 cells=$2
    if [ "$view" = rtl ]; then
        for source in $sources; do
            echo "$design/$(basename "$source")"
        done
        echo "$root/tests/unit/sg13g2_slgcp_1.sv"
    else
        python3 "$root/tests/metal/cells.py" "$design" "$cells" "$liberty" >&2 || return 1
        echo "$cells"
        echo "$design"
    fi
}

failed=0
for run in "${runs[@]}"; do

    # each changed check, with the exact error line that the other revision gives
    unset expected
    declare -A expected
    case $run in
        committed)
            bench=$root/tb/callington_cov_tb.sv
            design=$metal
            expected=(
                [ident]='register 0x0c reads 0x434f0101, expected 0x434f0100$'
                [legalization]='CONFIG legalization reads 0x06000001 0x06020fff 0x06020024 0x05010fa0$'
            )
            ;;
        patched)
            bench=$root/build/metal/src/tb/callington_cov_tb.sv
            design=$base
            expected=(
                [ident]='register 0x0c reads 0x434f0100, expected 0x434f0101$'
                [legalization]='CONFIG legalization reads 0x01000001 0x06020fff 0x06020024 0x05010fa0$'
                [sweeps_readback]='CONFIG with SWEEPS 0: register 0x04 reads 0x01000078, expected 0x06000078$'
                [sweeps_run]='SWEEPS 0 at N = [0-9]+: SWEEPS_RUN is 1, the clamp gives [2-6]$'
            )
            ;;
        *)
            echo "discriminate: unknown run $run"
            exit 2
            ;;
    esac
    echo "discriminate: $run bench on $view $design"
    if [ ! -e "$design" ] || [ ! -f "$bench" ]; then
        echo "discriminate: $run: FAIL, $design or $bench does not exist"
        failed=1
        continue
    fi
    design=$(realpath "$design")

    work=$build/$run
    rm -rf "$work"
    mkdir -p "$work"
    start=$SECONDS
    files=$(design_files "$design" "$work/cells.v") || { echo "discriminate: $run: FAIL, no cell models"; failed=1; continue; }

    # register and memory contents start random, as on silicon. The generated code is
    # compiled without optimization, because the bench's main process becomes one
    # coroutine of about 100,000 lines that takes the compiler minutes at -O1.
    if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
            --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
            --build-jobs 4 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
            --top-module callington_cov_tb -Mdir "$work/obj" -o bench \
            "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
            "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
            $files "$bench" > "$work/build.log" 2>&1; then
        tail -20 "$work/build.log"
        echo "discriminate: $run: FAIL, the bench does not build"
        failed=1
        continue
    fi
    built=$((SECONDS - start))

    # the bench runs from the project root, as in sign-off
    (cd "$root" && timeout 3600 "$work/obj/bench" +verilator+rand+reset+2 +verilator+seed+1 \
        +test=registers +period_ns="$period") > "$work/sim.log" 2>&1
    status=$?
    echo "discriminate: $run built in ${built} s, ran in $((SECONDS - start - built)) s, exit status $status"
    grep -E '^(ERROR|BENCH)' "$work/sim.log"

    # every expected check fails, and no other error line appears
    verdict=PASS
    grep '^ERROR' "$work/sim.log" > "$work/errors.log"
    cp "$work/errors.log" "$work/unexplained.log"
    for check in $(printf '%s\n' "${!expected[@]}" | sort); do
        count=$(grep -c -E "${expected[$check]}" "$work/errors.log")
        if [ "$count" -gt 0 ]; then
            echo "discriminate: $run: check $check failed $count time(s)"
        else
            echo "discriminate: $run: check $check did not fail as expected"
            verdict=FAIL
        fi
        grep -v -E "${expected[$check]}" "$work/unexplained.log" > "$work/remaining.log"
        mv "$work/remaining.log" "$work/unexplained.log"
    done
    others=$(grep -c '' "$work/unexplained.log")
    if [ "$others" -gt 0 ]; then
        echo "discriminate: $run: $others error line(s) that the metal fix does not explain"
        verdict=FAIL
    fi
    if ! grep -q '^BENCH FAIL: [0-9]* check(s) failed' "$work/sim.log"; then
        echo "discriminate: $run: the run did not end with its own count of failed checks"
        verdict=FAIL
    fi
    echo "discriminate: $run: $verdict"
    [ "$verdict" = PASS ] || failed=1
done

if [ "$failed" -eq 0 ]; then
    echo "discriminate: PASS (${runs[*]})"
else
    echo "discriminate: FAIL"
fi
exit $failed
