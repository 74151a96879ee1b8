#!/bin/bash
# Four-state reset check of one level in Poppy, on the RTL or on netlists
# Usage: tools/xcheck.sh WORK LEVEL [NETLIST..]
# Without netlists the RTL in rtl/ runs. A top-level netlist needs the partition's netlist beside it.
set -euo pipefail

work=$1
level=$2
shift 2
netlists=("$@")

case $level in
    mud_part | reacher_mud) ;;
    *) echo "xcheck: unknown level $level"; exit 1 ;;
esac
bench=tests/xcheck/${level}_xcheck.sv

# Kit models
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
models=(
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
for file in "$bench" "${models[@]}" "${netlists[@]}"; do
    if [ ! -s "$file" ]; then
        echo "xcheck: missing $file"
        exit 1
    fi
done

# The design, from rtl/ or from the netlists
if [ ${#netlists[@]} -eq 0 ]; then
    view=rtl
    design=(-y rtl +libext+.v)
else
    view=$(basename "${netlists[0]}" .v)
    design=("${netlists[@]}")
fi
mkdir -p "$work"
log=$work/$level.$view.log

# Zero-delay run from an unknown state: no SDF, and the cells' specify blocks are off.
status=0
timeout "${XCHECK_TIMEOUT:-1200}" poppy sim -nospecify --timescale 1ns/10ps --seed 1 --top "${level}_xcheck" \
    "${design[@]}" $(printf -- '-v %s ' "${models[@]}") "$bench" > "$log" 2>&1 || status=$?

grep -h "xcheck $level:" "$log" || true
if [ $status -ne 0 ] || ! grep -q "^xcheck $level: pass" "$log"; then
    grep -h -m 5 "ERROR" "$log" || tail -5 "$log"
    echo "xcheck $level ($view): FAIL, exit status $status, log $log"
    exit 1
fi
echo "xcheck $level ($view): PASS, log $log"
