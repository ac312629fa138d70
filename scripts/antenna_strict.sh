#!/bin/sh
# Runs a stricter copy of the kit's antenna deck on a GDS and counts its
# markers: a gate counts as protected only by a diode, not by any driver
# that a higher metal joins. The copy is made at run time in the output
# folder. Exits 1 on any marker, or when the deck's report is missing.
# Usage: antenna_strict.sh DECK_DIR GDS TOP OUT_DIR
set -eu
deck_dir=$1 top=$3
mkdir -p "$4"
gds=$(realpath "$2") out=$(realpath "$4")
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" > "$out/antenna_strict.drc"
# The edits must have taken: each pattern is present in the kit's deck.
grep -q '"d" => diode' "$out/antenna_strict.drc" || { echo "antenna_strict: deck edit did not apply"; exit 1; }
rm -f "$out/antenna.lyrdb"
klayout -b -r "$out/antenna_strict.drc" -rd input="$gds" -rd topcell="$top" -rd report="$out/antenna.lyrdb" \
    > "$out/antenna.log" 2>&1 || { tail -20 "$out/antenna.log"; exit 1; }
[ -s "$out/antenna.lyrdb" ] || { echo "antenna_strict: no report written"; exit 1; }
"${PYTHON_EXE:-python3}" - "$out/antenna.lyrdb" <<'PY'
import sys, xml.etree.ElementTree as ET
root = ET.parse(sys.argv[1]).getroot()
counts = {}
for item in root.iter("item"):
    cat = item.findtext("category", "").strip("'")
    counts[cat] = counts.get(cat, 0) + 1
total = sum(counts.values())
for cat in sorted(counts):
    print(f"antenna_strict: {cat}: {counts[cat]} markers")
print(f"antenna_strict: {total} markers in total")
sys.exit(1 if total else 0)
PY
