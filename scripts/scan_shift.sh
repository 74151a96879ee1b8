#!/bin/bash
# Scan shift simulation of a stitched netlist in Verilator, with cell models read from Liberty
# Usage: scripts/scan_shift.sh WORK LEVEL NETLIST [NETLIST..]
# A top-level netlist needs the partition's netlist beside it.
set -euo pipefail

work=$1
level=$2
shift 2
netlists=("$@")

case $level in
    mud_part | reacher_mud) ;;
    *) echo "scan: unknown level $level"; exit 1 ;;
esac
if [ ${#netlists[@]} -eq 0 ]; then
    echo "scan: no netlist given"
    exit 1
fi

kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
liberty=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram=$kit/sg13g2_sram/verilog
sources=(
    tests/scan/sg13g2_slgcp_1.v
    "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
    "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "${netlists[@]}"
    tests/scan/scan_shift.sv
    "tests/scan/${level}_scan.sv"
)
for file in "$liberty" "${sources[@]}"; do
    if [ ! -s "$file" ]; then
        echo "scan: missing $file"
        exit 1
    fi
done
mkdir -p "$work"

# Scan flip-flops and chains of the level, counted through its partitions
read -r flops chains < <(python3 - "$level" "${netlists[@]}" <<'PYTHON'
import re, sys
level, files = sys.argv[1], sys.argv[2:]
modules = {}
for name in files:
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(name).read(), flags=re.S)
    for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
        cells = re.findall(r"^\s*(\w+)\s+(?:#\s*\(.*?\)\s*)?(?:\\\S+|[\w$]+)\s*\(", match.group(2), re.M | re.S)
        width = re.search(r"\boutput\s+(?:wire\s+)?\[(\d+):(\d+)\]\s*scan_out\b", match.group(2))
        modules[match.group(1)] = (cells, width)
def count(module):
    total = 0
    for cell in modules[module][0]:
        if re.match(r"sg13g2_sdf", cell):
            total += 1
        elif cell in modules:
            total += count(cell)
    return total
if level not in modules or modules[level][1] is None:
    sys.exit("no module %s with a scan_out bus in the netlists" % level)
width = modules[level][1]
print(count(level), abs(int(width.group(1)) - int(width.group(2))) + 1)
PYTHON
)
echo "scan $level: $flops scan flip-flops, $chains chains in the netlist"
if [ "${flops:-0}" -le 0 ]; then
    echo "scan $level: FAIL, no scan flip-flops in ${netlists[*]}"
    exit 1
fi

# Cell models from Liberty. The clock gate has no function there, so its model is our own.
yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $work/cells.v" > "$work/cells.log" 2>&1 \
    || { tail -5 "$work/cells.log"; echo "scan $level: FAIL, no cell models"; exit 1; }

# Build and run, from random register contents
timeout "${SCAN_BUILD_TIMEOUT:-1800}" verilator --binary --timing -j 4 --x-initial unique --x-assign unique \
    -Wno-fatal --top-module "${level}_scan" -Mdir "$work/obj" "$work/cells.v" "${sources[@]}" \
    > "$work/build.log" 2>&1 || { grep -m 10 "%Error" "$work/build.log" || tail -5 "$work/build.log"
    echo "scan $level: FAIL, the bench did not build"; exit 1; }
status=0
timeout "${SCAN_TIMEOUT:-1800}" "$work/obj/V${level}_scan" +bound="$flops" +verilator+rand+reset+2 +verilator+seed+1 \
    > "$work/run.log" 2>&1 || status=$?
grep -h "^scan chain" "$work/run.log" || true

# Every chain shifts the pattern, and the chains hold every scan flip-flop
summary=$(grep -h "^scan: pass, $chains chains" "$work/run.log" || true)
total=$(sed -n 's/.*, \([0-9]*\) flip-flops in all/\1/p' <<< "$summary")
if [ $status -ne 0 ] || [ -z "$summary" ]; then
    grep -h -m 5 "%Error\|Error" "$work/run.log" || tail -3 "$work/run.log"
    echo "scan $level: FAIL, exit status $status, log $work/run.log"
    exit 1
fi
if [ "$total" != "$flops" ]; then
    echo "scan $level: FAIL, the chains hold $total of $flops scan flip-flops"
    exit 1
fi
echo "scan $level: PASS, $chains chains, $total flip-flops, log $work/run.log"
