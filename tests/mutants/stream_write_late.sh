#!/bin/bash
# Top mutant 19 (the ~even_written term of write_late in mud_weights_stream dropped) never changes
# what the engine does, because the even write-back of a convert job always goes before the last
# cycle of its window. Two unbounded proofs carry the argument, each with a bad case that removes its
# premise and must fail:
#   1. mud_weights_sets: once a job wants the memory port, loads never take it twice in a row.
#      Bad case: ce_ready without its hold-off while a job wants the port.
#   2. mud_weights_stream with the pair pipeline, under that rule: the even word is never still due
#      in its window's last cycle. Bad case: the load rule left out.
# The second proof also assumes that a convert job finds the pipeline empty (see the harness), and
# holds the pair pipeline's clock gate open, which leaves the engine's function as it is.
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${1:-$root/build/mutants/stream_write_late}
rm -rf "$work"
mkdir -p "$work"

# Load rule
sed 's/ & ~(port_wanted & ce_ready & ~passing_next)//' "$root/rtl/mud_weights_sets.v" > "$work/sets_no_hold.v"
if cmp -s "$root/rtl/mud_weights_sets.v" "$work/sets_no_hold.v"; then
    echo "The hold-off of ce_ready was not found in mud_weights_sets"
    exit 1
fi

cat > "$work/load_rule.sby" <<SCRIPT
[tasks]
proof
bad

[options]
mode prove

[engines]
abc pdr

[script]
read_verilog -formal sets_load_rule.sv
proof: read_verilog mud_weights_sets.v
bad: read_verilog sets_no_hold.v
prep -top sets_load_rule
memory_map
setundef -zero -init
opt_clean

[files]
$root/tests/mutants/sets_load_rule.sv
$root/rtl/mud_weights_sets.v
$work/sets_no_hold.v
SCRIPT

# Write-back bound. The copies expose the even word's lateness and an empty pipeline as ports. The
# entry supply, the partition's allowance and the reads are cut free, since the bound must hold
# whatever they do.
sed -e 's/^  output wire \[31:0\] send_word,$/&\n  output wire even_late,/' \
    -e 's/^  assign pair_start = need_even;$/&\n  assign even_late = active \& converting \& wb_even_last \& ~even_written;/' \
    "$root/rtl/mud_weights_stream.v" > "$work/mud_weights_stream.v"
grep -q "assign even_late" "$work/mud_weights_stream.v"
sed -e 's/^  output wire \[31:0\] gains$/  output wire [31:0] gains,\n  output wire empty/' \
    -e "s/^  assign take_even = at\[5\];$/&\n  assign empty = age[5:0] == 6'd0;/" \
    "$root/rtl/mud_weights_pair.v" > "$work/mud_weights_pair.v"
grep -q "assign empty" "$work/mud_weights_pair.v"

cat > "$work/write_back.sby" <<SCRIPT
[tasks]
proof
bad

[options]
mode prove

[engines]
abc pdr

[script]
proof: read_verilog -formal stream_write_back.sv
bad: read_verilog -DNO_LOAD_RULE -formal stream_write_back.sv
read_verilog mud_weights_stream.v mud_weights_pair.v mud_weights_recip.v open_clock_gate.v
prep -top stream_write_back
flatten
opt_clean
memory_map
cutpoint mud_weights_stream/entry_missing mud_weights_stream/bus_blocked mud_weights_stream/reads_left
setundef -zero -init
opt_clean

[files]
$root/tests/mutants/stream_write_back.sv
$work/mud_weights_stream.v
$work/mud_weights_pair.v
$root/rtl/mud_weights_recip.v
$root/tests/mutants/open_clock_gate.v
SCRIPT

cd "$work"
for proof in load_rule write_back; do
    sby -f $proof.sby proof > $proof.log 2>&1 || true
    grep -q "DONE (PASS" $proof.log || { echo "Mutant 19 of the top: proof $proof did not pass, log $work/$proof.log"; exit 1; }
    sby -f $proof.sby bad > $proof.bad.log 2>&1 || true
    grep -q "DONE (FAIL" $proof.bad.log || { echo "Mutant 19 of the top: bad case of $proof did not fail, log $work/$proof.bad.log"; exit 1; }
done
echo "Mutant 19 of the top: the load rule holds, and under it no even write-back is late"
echo "Bad cases: without the hold-off the rule fails ($(grep -m1 'failed assertion' load_rule.bad.log | grep -o 'step [0-9]*')), without the rule the bound fails ($(grep -m1 'failed assertion' write_back.bad.log | grep -o 'step [0-9]*'))"
