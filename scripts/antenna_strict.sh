#!/usr/bin/env bash
# Stricter antenna check of a GDS: usage antenna_strict.sh GDS TOPCELL OUTDIR
# The kit's deck counts a gate as protected when any diode is on its net, even one that only a
# higher metal joins, so a copy written here at run time counts no diode and gives a net's ratio
# as 0 only where its own diode is large enough. Nothing of the deck is kept in the repository.
set -euo pipefail
gds=$(realpath -m "$1")
top=$2
out=$(realpath -m "$3")
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
mkdir -p "$out"
test -r "$gds" || { echo "antenna: FAIL (no GDS $gds)"; exit 1; }
test -r "$decks/antenna.drc" || { echo "antenna: FAIL (no deck in $decks)"; exit 1; }

# Stricter deck
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$out/strict.drc"
edits=$(diff "$decks/antenna.drc" "$out/strict.drc" | grep -c '^>' || true)
if [ "$edits" -ne 4 ]; then
    echo "antenna: FAIL (expected 4 edited lines in the deck, found $edits)"
    exit 1
fi

rm -f "$out/antenna.lyrdb"
klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" -rd report="$out/antenna.lyrdb" \
    > "$out/antenna.log" 2>&1 || { tail -5 "$out/antenna.log"; echo "antenna: FAIL (klayout stopped)"; exit 1; }

# Items by rule
python3 - "$out/antenna.lyrdb" <<'PY'
import sys
import xml.etree.ElementTree as tree
root = tree.parse(sys.argv[1]).getroot()
rules = root.find("categories")
items = root.find("items")
if rules is None or len(rules) == 0 or items is None:
    print("antenna: FAIL (report without rules or items)")
    sys.exit(1)
counts = {}
for item in items:
    rule = item.find("category").text.strip("'")
    counts[rule] = counts.get(rule, 0) + 1
for rule, count in sorted(counts.items()):
    print(f"  {rule}: {count}")
total = sum(counts.values())
print(f"antenna: {'PASS' if total == 0 else 'FAIL'} ({total} items, {len(rules)} rules)")
sys.exit(0 if total == 0 else 1)
PY
