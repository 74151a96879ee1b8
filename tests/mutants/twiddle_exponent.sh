#!/bin/bash
# Partition mutant 8 (exponent[3] held at 1 in the twiddle unit's octant test) against the RTL
# The mutated test differs only at exponent[5:0] = 32, where both octants give the same entry
# (cos = sin = 11585), so a SAT proof over all 256 exponents must find no difference. The bad case
# moves the octant bound to 30, which must fail.
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${1:-$root/build/mutants/twiddle_exponent}
rm -rf "$work"
mkdir -p "$work"

variant() {
    sed -e 's/^module mud_xform_twiddle/module twiddle_variant/' -e "s/^\(  wire       upper = \).*;/\1$1;/" \
        "$root/rtl/mud_xform_twiddle.v" > "$work/$2.v"
    grep -qF "upper = $1;" "$work/$2.v"
    cat > "$work/$2.ys" <<SCRIPT
read_verilog $root/rtl/mud_xform_twiddle.v
read_verilog $work/$2.v
proc; memory; opt
miter -equiv -flatten -make_outputs mud_xform_twiddle twiddle_variant miter
hierarchy -top miter
flatten; opt
sat -verify -prove trigger 0 -show-inputs miter
SCRIPT
    yosys -s "$work/$2.ys" > "$work/$2.log" 2>&1
}

variant "{exponent[5:4], 1'b1, exponent[2:0]} > 6'd32" mutant
grep -q "SAT proof finished - no model found: SUCCESS" "$work/mutant.log"
echo "Mutant 8 of the partition: equivalent (no exponent tells it from the RTL)"

if variant "exponent[5:0] > 6'd30" bad; then
    echo "Bad case: the proof passed on a changed octant bound"
    exit 1
fi
grep -q "model found: FAIL" "$work/bad.log"
echo "Bad case: the changed octant bound is told apart ($(grep -m1 '^ *.in_exponent  ' "$work/bad.log" | awk '{print "exponent", $2}'))"
