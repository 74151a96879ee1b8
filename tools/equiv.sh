#!/bin/bash
# Equivalence of a layout netlist with the RTL, by eqcheck against gatesyn's reference
# Usage: tools/equiv.sh WORK TOP NETLIST HINTS LIBERTY.. -- RTL..
# The scan outputs go from both sides (the RTL ties them low) and scan_en is held low.
set -euo pipefail

work=$(realpath -m "$1")
top=$2
netlist=$3
hints=$4
shift 4
libs=()
while [ "$1" != "--" ]; do
    libs+=("$1")
    shift
done
shift
rtl=("$@")

# eqcheck refuses paths through links and inputs in its own folder.
rm -rf "$work"
mkdir -p "$work/in"
cp -r "$hints" "$work/in/stages"

# Reference from the RTL
lib_flags=()
for lib in "${libs[@]}"; do
    lib_flags+=(--lib "$lib")
done
gatesyn ref --top "$top" "${lib_flags[@]}" --remove-port scan_out \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" "${rtl[@]}"

# Netlist without its scan outputs
python3 - "$netlist" "$work/in/net.v" "$top" <<'PYTHON'
import re, sys
source, target, top = sys.argv[1:]
text = open(source).read()
head = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
ports = [p.strip() for p in head.group(1).split(",") if p.strip() != "scan_out"]
text = text[:head.start(1)] + ", ".join(ports) + text[head.end(1):]
text, count = re.subn(r"\boutput\s+(\[\d+:\d+\]\s*)?scan_out\s*;", r"wire \1scan_out;", text, count=1)
if count != 1:
    sys.exit("no scan_out output in " + source)
open(target, "w").write(text)
PYTHON

# Job
liberty=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${liberty%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
hints: ['in/stages']
report_json: 'report.json'
log_file: 'eqcheck.log'
budget_wall_s: 1800
threads: 8
JOB

cd "$work"
eqcheck --config job.yaml
