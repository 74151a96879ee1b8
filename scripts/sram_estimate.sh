#!/bin/bash
# SRAM power of the sustained workload from access counts, beside the sign-off command's figure
# Usage: scripts/sram_estimate.sh WORK
# The RTL runs the top-level testbench's workload with a counter bound to every SRAM port and every
# clock gate of the RTL. A first run counts the whole run and gives the power window that the bench
# reports, and a second counts inside that window.
set -euo pipefail

work=$1
period=8.68
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram
macros=(RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist)
models=(
    "$kit/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
    "$kit/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    "$kit/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
    "$kit/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
    "$kit/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
liberty=()
for macro in "${macros[@]}"; do
    liberty+=(--liberty "$macro=$kit/lib/${macro}_typ_1p20V_25C.lib")
done
for file in "${models[@]}" "$kit/lib/${macros[0]}_typ_1p20V_25C.lib"; do
    if [ ! -s "$file" ]; then
        echo "sram estimate: FAIL, missing $file"
        exit 1
    fi
done
mapfile -t sources < <(python3 -c "import json; d = json.load(open('design.json')); print('\n'.join(d['files'] + d['bench']['files']))")
mkdir -p "$work"

# Build
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -j 8 --output-groups 8 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_SLOW=-O0 OPT_FAST=-O1" \
    --top-module reacher_mud_tb -Mdir "$work/obj" -Irtl -Itb "${models[@]}" tests/power/clock_gate.sv \
    tests/power/sram_ports.sv "${sources[@]}" > "$work/build.log" 2>&1; then
    tail -20 "$work/build.log"
    echo "sram estimate: FAIL, build, log $work/build.log"
    exit 1
fi

# Window, then counts inside it
bench="$work/obj/Vreacher_mud_tb +test=workload +period_ns=$period +verilator+seed+1"
$bench > "$work/window.log" 2>&1 || { tail -5 "$work/window.log"; echo "sram estimate: FAIL, first run"; exit 1; }
from=$(sed -n 's/^FIGURE power_from_ns \([0-9.]*\)$/\1/p' "$work/window.log")
to=$(sed -n 's/^FIGURE power_to_ns \([0-9.]*\)$/\1/p' "$work/window.log")
if [ -z "$from" ] || [ -z "$to" ] || ! grep -qx "BENCH PASS" "$work/window.log"; then
    echo "sram estimate: FAIL, no power window or no BENCH PASS in $work/window.log"
    exit 1
fi
$bench +sram_from_ns="$from" +sram_to_ns="$to" > "$work/counts.log" 2>&1 \
    || { tail -5 "$work/counts.log"; echo "sram estimate: FAIL, second run"; exit 1; }
# The whole run is the span of the sign-off command's power figure, and the window is the
# sustained part of it.
{
    echo "sram estimate: whole run, clock $period ns"
    python3 scripts/sram_energy.py --log "$work/window.log" --period-ns "$period" "${liberty[@]}"
    grep "^clock_gate" "$work/window.log"
    echo "sram estimate: window $from to $to ns, clock $period ns"
    python3 scripts/sram_energy.py --log "$work/counts.log" --period-ns "$period" "${liberty[@]}"
    grep "^clock_gate" "$work/counts.log"
} | tee "$work/estimate.txt"
grep -q "^sram estimate u_part0" "$work/estimate.txt"
