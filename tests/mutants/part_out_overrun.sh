#!/bin/bash
# Top mutant 110 (overrun in mud_part_out without its reset) against the RTL
# The partition's reset comes from a register, so it starts and ends at clock edges. The readers of
# overrun in mud_part_regs share that reset and ignore overrun while it is low, and the mutant loads
# 0 at the first edge in reset, so an unbounded proof of the two with their readers must pass. The
# bad case drives the reset straight from a pin, whose pulse between two edges tells them apart.
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${1:-$root/build/mutants/part_out_overrun}
rm -rf "$work"
mkdir -p "$work"

# Mutant: overrun leaves the reset branch for a clocked block of its own
awk '
/^module mud_part_out / { sub(/mud_part_out/, "part_out_mutant") }
/^      overrun <= 1.b0;$/ { next }
/^      overrun <= cut_head \|\| cut_next;$/ { next }
/^  always @\(posedge clk\) begin$/ && !moved { print "  always @(posedge clk)\n    overrun <= cut_head || cut_next;\n"; moved = 1 }
{ print }' "$root/rtl/mud_part_out.v" > "$work/mutant.v"
test "$(grep -c 'overrun <=' "$work/mutant.v")" -eq 1
grep -q "^module part_out_mutant" "$work/mutant.v"

cat > "$work/overrun.sby" <<SCRIPT
[tasks]
proof
bad

[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
proof: read_verilog -formal overrun_miter.sv
bad: read_verilog -DRESET_FROM_PIN -formal overrun_miter.sv
read_verilog mud_part_out.v mud_part_regs.v mutant.v
prep -top overrun_miter
memory_map
setundef -zero -init
opt_clean

[files]
$root/tests/mutants/overrun_miter.sv
$root/rtl/mud_part_out.v
$root/rtl/mud_part_regs.v
$work/mutant.v
SCRIPT

cd "$work"
sby -f overrun.sby proof > proof.log 2>&1 || true
grep -q "DONE (PASS" proof.log
echo "Mutant 110 of the top: equivalent with its readers (no input sequence tells it from the RTL)"

sby -f overrun.sby bad > bad.log 2>&1 || true
grep -q "DONE (FAIL" bad.log
echo "Bad case: a reset from the pin tells the mutant apart ($(grep -m1 'failed assertion' bad.log | grep -o 'step [0-9]*'))"
