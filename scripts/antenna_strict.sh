#!/usr/bin/env bash
# usage: scripts/antenna_strict.sh GDS OUT_DIR
# Runs the kit's antenna deck with driver diffusion not counted as a diode,
# so that only sg13g2_antennanp diodes protect a gate (the reading of the
# kit notes in the sign-off command's help on closing). The receiver is a
# black box in the GDS, and the kit's own deck counts any driver that a
# higher metal joins. The edited copy of the deck is written into OUT_DIR
# at run time; the repository holds none of the kit's files. Fails on any
# marker, on a missing report and on a report without the deck's rules.
set -uo pipefail
# KLayout takes a relative report path from the folder of the GDS
gds=$(realpath -m "$1")
out=$(realpath -m "$2")
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
mkdir -p "$out"
rm -f "$out/antenna.lyrdb" "$out/strict.drc"
if [[ ! -f $deck_dir/antenna.drc || ! -f $gds ]]; then
  echo "antenna_strict: FAIL, missing $deck_dir/antenna.drc or $gds"
  exit 1
fi
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" > "$out/strict.drc"
# the three edits must all have taken
if [[ $(diff "$deck_dir/antenna.drc" "$out/strict.drc" | grep -c '^>') -ne 4 ]]; then
  echo "antenna_strict: FAIL, the kit's deck no longer takes the edits"
  exit 1
fi
klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell=fogbank -rd report="$out/antenna.lyrdb" \
  > "$out/klayout.log" 2>&1 || { echo "antenna_strict: FAIL, KLayout stopped (see $out/klayout.log)"; exit 1; }
"${PYTHON_EXE:-python3}" - "$out/antenna.lyrdb" <<'PY'
import sys
import xml.etree.ElementTree as ET
try:
    root = ET.parse(sys.argv[1]).getroot()
except (OSError, ET.ParseError) as error:
    print(f"antenna_strict: FAIL, no readable report ({error})")
    sys.exit(1)
categories = root.find("categories")
rules = [c.findtext("name") for c in categories.iter("category")] if categories is not None else []
items = [i.findtext("category").strip("'") for i in root.iter("item")]
if not any(r and r.startswith("Ant.") for r in rules):
    print("antenna_strict: FAIL, the report names no antenna rule")
    sys.exit(1)
for rule in sorted(set(items)):
    print(f"  {rule}: {items.count(rule)} markers")
print(f"antenna_strict: {'FAIL' if items else 'PASS'}, {len(items)} markers in {len(rules)} rules")
sys.exit(1 if items else 0)
PY
