#!/bin/bash
# Partition mutant 28 (grant_history in mud_part_wgt without its reset) against the RTL
# The partition grants a weight write exactly when it is requested, and nothing is writable in the
# first cycle after reset, so the mutant's history takes a 0 at that edge and can never read 11 in the
# next cycle. From there both histories agree, so an unbounded proof from a free start must pass.
# The bad case grants from a pin, which may grant in reset and tells the two apart.
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${1:-$root/build/mutants/part_grant_history}
rm -rf "$work"
mkdir -p "$work"

# Mutant: grant_history leaves the reset branch for a clocked block of its own
awk '
/^module mud_part_wgt / { sub(/mud_part_wgt/, "part_wgt_mutant") }
/^      grant_history <= 2.b00;$/ { next }
/^      grant_history <= \{grant_history\[0\], grant\};$/ { next }
/^  always @\(posedge clk or negedge rst_n\) begin$/ && !moved { print "  always @(posedge clk)\n    grant_history <= {grant_history[0], grant};\n"; moved = 1 }
{ print }' "$root/rtl/mud_part_wgt.v" > "$work/mutant.v"
test "$(grep -c 'grant_history <=' "$work/mutant.v")" -eq 1
grep -q "^module part_wgt_mutant" "$work/mutant.v"

# Every register starts at 0 but the mutant's history, whose initial value stays free
cat > "$work/grant_history.sby" <<SCRIPT
[tasks]
proof
bad

[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
proof: read_verilog -formal grant_history_miter.sv
bad: read_verilog -DGRANT_FROM_PIN -formal grant_history_miter.sv
read_verilog mud_part_wgt.v mutant.v
prep -top grant_history_miter
memory_map
setundef -zero -init
setattr -unset init part_wgt_mutant/w:grant_history
opt_clean

[files]
$root/tests/mutants/grant_history_miter.sv
$root/rtl/mud_part_wgt.v
$work/mutant.v
SCRIPT

cd "$work"
sby -f grant_history.sby proof > proof.log 2>&1 || true
grep -q "DONE (PASS" proof.log
echo "Mutant 28 of the partition: equivalent with its grant tied to its request (no input sequence tells it from the RTL)"

sby -f grant_history.sby bad > bad.log 2>&1 || true
grep -q "DONE (FAIL" bad.log
echo "Bad case: a grant from a pin tells the mutant apart ($(grep -m1 'failed assertion' bad.log | grep -o 'step [0-9]*'))"
