#!/bin/bash
# The kit's antenna deck made stricter, run on a GDS: antenna_strict.sh GDS OUTDIR
# The kit's deck passes a gate whose net has any diode, even one that only a higher metal joins. The copy written
# here counts no diode at all, so every long net into a gate shows up, with its ratio.
set -euo pipefail
gds=$(realpath "$1")
out=$(realpath -m "$2")
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
mkdir -p "$out"
rm -f "$out/antenna.lyrdb"

sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$out/strict_antenna.drc"
if cmp -s "$decks/antenna.drc" "$out/strict_antenna.drc"; then
  echo "antenna_strict: the kit's antenna deck did not change under the edits" >&2
  exit 2
fi

klayout -b -r "$out/strict_antenna.drc" -rd input="$gds" -rd topcell=bluffton_chip -rd report="$out/antenna.lyrdb" \
  > "$out/klayout.log" 2>&1
python3 "$(dirname "$0")/lyrdb_count.py" "$out/antenna.lyrdb"
