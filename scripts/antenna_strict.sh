#!/usr/bin/env bash
# =============================================================================
# antenna_strict.sh  Antenna ratios over a whole GDS, hierarchy crossings in
# =============================================================================
# Usage: scripts/antenna_strict.sh GDS TOPCELL OUTDIR
#
# The top's router judges a partition pin's net from the areas in the
# partition's abstract, and the kit's antenna deck counts any diffusion that
# a higher metal joins as a protection diode. This check runs
# the kit's deck with one change: a net counts as protected only where
# diffusion of more than 0.16 um2 joins it, and every other net is held to the
# ratio limits without a diode (Ant.b, Ant.d: 200 on metals, 20 on cuts). The
# deck is derived from the kit at run time and never stored here. Any item,
# a missing report, a deck edit that no longer applies or a crash fails.
set -euo pipefail

topcell=$2
threads=${ANTENNA_THREADS:-8}
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
test -f "$1" || { echo "antenna: no GDS at $1"; exit 1; }
# absolute paths: the deck resolves a relative report path from the GDS's folder
gds=$(realpath "$1")
mkdir -p "$3"
out=$(realpath "$3")
rm -f "$out/antenna.lyrdb" "$out/antenna.log"
test -f "$decks/antenna.drc" || { echo "antenna: no kit deck at $decks/antenna.drc"; exit 1; }

# The edits: no net is flagged as protected by the deck's own test; a
# ratio is zero where diffusion over 0.16 um2 joins the net; the deck's own
# includes are found in the kit.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" \
    "$decks/antenna.drc" > "$out/strict.drc"
for edit in "put('has_diode', 0)" '"d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$decks'"; do
  grep -qF -- "$edit" "$out/strict.drc" || { echo "antenna: the deck edit '$edit' did not apply"; exit 1; }
done

klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$topcell" -rd report="$out/antenna.lyrdb" \
  -rd threads="$threads" > "$out/antenna.log" 2>&1 || { tail -5 "$out/antenna.log"; echo "antenna: the deck failed"; exit 1; }

python3 - "$out/antenna.lyrdb" "$gds" "$topcell" <<'PY'
import collections, sys, xml.etree.ElementTree as ET
path, gds, top = sys.argv[1:4]
try:
    root = ET.parse(path).getroot()
except (OSError, ET.ParseError) as err:
    sys.exit(f"antenna: no readable report: {err}")
names = [c.findtext("name") for c in root.iter("category")]
for rule in ("Ant.a", "Ant.c", "Ant.b_Metal1", "Ant.b_TopMetal2"):
    if rule not in names:
        sys.exit(f"antenna: the report has no rule {rule}")
items = collections.Counter(i.findtext("category").strip("'") for i in root.iter("item"))
print(f"antenna: {gds} ({top}), {len(names)} rules, {sum(items.values())} items")
for rule, count in sorted(items.items()):
    print(f"  {rule}: {count}")
sys.exit(1 if items else 0)
PY
