#!/bin/bash
# Four-state simulation of a level's reset check or scan shift in Poppy
# Usage: tools/xcheck.sh reset|scan WORK LEVEL [NETLIST..] [+PLUSARG..]
# Without netlists the RTL in rtl/ runs. A top-level netlist needs the partition's netlist beside it.
set -euo pipefail

kind=$1
work=$2
level=$3
shift 3
netlists=()
plusargs=()
for argument in "$@"; do
    case $argument in
        +*) plusargs+=("$argument") ;;
        *) netlists+=("$argument") ;;
    esac
done

case $kind in
    reset)
        name=xcheck
        benches=("tests/xcheck/${level}_xcheck.sv")
        top=${level}_xcheck
        pass="^xcheck $level: pass"
        ;;
    scan)
        name=scan
        benches=(tests/scan/scan_shift.sv "tests/scan/${level}_scan.sv")
        top=${level}_scan
        pass="^scan: pass"
        if [ ${#netlists[@]} -eq 0 ]; then
            echo "$name $level: FAIL, no netlist given"
            exit 1
        fi
        ;;
    *)
        echo "xcheck: FAIL, unknown kind $kind, not reset or scan"
        exit 1
        ;;
esac
case $level in
    mud_part | reacher_mud) ;;
    *) echo "$name $level: FAIL, unknown level"; exit 1 ;;
esac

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
for file in "${benches[@]}" "${models[@]}" "${netlists[@]}"; do
    if [ ! -s "$file" ]; then
        echo "$name $level: FAIL, missing $file"
        exit 1
    fi
done
if ! command -v poppy > /dev/null; then
    echo "$name $level: FAIL, no poppy on PATH"
    exit 1
fi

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
timeout "${XCHECK_TIMEOUT:-300}" poppy sim -nospecify --timescale 1ns/10ps --seed 1 --threads 4 --build-threads 4 \
    --top "$top" "${design[@]}" $(printf -- '-v %s ' "${models[@]}") "${benches[@]}" "${plusargs[@]}" \
    > "$log" 2>&1 || status=$?

grep -h "^xcheck $level:\|^scan" "$log" || true
if [ $status -ne 0 ] || ! grep -q "$pass" "$log"; then
    grep -h -m 5 "ERROR" "$log" || tail -5 "$log"
    echo "$name $level ($view): FAIL, exit status $status, log $log"
    exit 1
fi
echo "$name $level ($view): PASS, log $log"
