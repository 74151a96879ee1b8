#!/bin/bash
# Scan chains of a stitched netlist, traced in the netlist and shifted in the simulator
# Usage: SCAN_CHAINS=N SCAN_MAX_LENGTH=N [SCAN_PARTITION_CHAINS=N] scripts/scan_shift.sh WORK LEVEL NETLIST..
# A top-level netlist needs the partition's netlist beside it.
set -euo pipefail

work=$1
level=$2
shift 2
netlists=("$@")
start=$SECONDS

if [ -z "${SCAN_CHAINS:-}" ] || [ -z "${SCAN_MAX_LENGTH:-}" ]; then
    echo "scan $level: FAIL, SCAN_CHAINS and SCAN_MAX_LENGTH must be set"
    exit 1
fi
if [ ${#netlists[@]} -eq 0 ]; then
    echo "scan $level: FAIL, no netlist given"
    exit 1
fi
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
cells=(
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
)
for file in "${cells[@]}" "${netlists[@]}"; do
    if [ ! -s "$file" ]; then
        echo "scan $level: FAIL, missing $file"
        exit 1
    fi
done
rm -rf "${work:?}"
mkdir -p "$work"

# Chains in the netlist: order, partition chain, length and last flip-flop
traced=0
python3 tests/scan/chains.py --level "$level" $(printf -- '--cells %s ' "${cells[@]}") --chains "$SCAN_CHAINS" \
    --partition-chains "${SCAN_PARTITION_CHAINS:-0}" --max-length "$SCAN_MAX_LENGTH" --lengths "$work/lengths.txt" \
    "${netlists[@]}" > "$work/chains.log" 2>&1 || traced=$?
grep -v "^mud_part chain" "$work/chains.log" || true
flops=$(sed -n 's/^flops \([0-9]*\)$/\1/p' "$work/lengths.txt" 2> /dev/null || true)
if [ -z "$flops" ] || [ "$flops" -le 0 ]; then
    echo "scan $level: FAIL, no scan flip-flops found, log $work/chains.log"
    exit 1
fi

# Shift, from unknown register contents, even where the trace failed, so that both show a fault.
# The bench's bound on a chain is every scan flip-flop.
shifted=0
tools/xcheck.sh scan "$work" "$level" "${netlists[@]}" +bound="$flops" > "$work/shift.log" 2>&1 || shifted=$?
if [ $shifted -ne 0 ]; then
    grep -v "pattern .* intact$" "$work/shift.log" || true
fi
if [ $traced -ne 0 ] || [ $shifted -ne 0 ]; then
    echo "scan $level: FAIL, trace status $traced, shift status $shifted, logs in $work"
    exit 1
fi

# Every chain shifts through exactly the flip-flops that the trace found
log=$work/$level.$(basename "${netlists[0]}" .v).log
mismatches=0
while read -r _ chain length; do
    measured=$(sed -n "s/^scan chain $chain: length \([0-9]*\), pattern .* intact$/\1/p" "$log")
    if [ "$measured" != "$length" ]; then
        echo "scan $level: chain $chain shifted through ${measured:-no} flip-flops, traced $length"
        mismatches=$((mismatches + 1))
    fi
done < <(grep "^chain " "$work/lengths.txt")
if [ $mismatches -ne 0 ]; then
    echo "scan $level: FAIL, $mismatches chains differ from their trace"
    exit 1
fi
lengths=$(awk '/^chain / {print $3}' "$work/lengths.txt" | sort -n)
echo "scan $level: PASS, $SCAN_CHAINS chains of $(head -1 <<< "$lengths") to $(tail -1 <<< "$lengths") flip-flops," \
    "$flops in all, shifted in $((SECONDS - start)) s"
