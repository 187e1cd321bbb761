#!/bin/bash
# Antenna check of the GDS with a stricter copy of the kit's antenna deck, made at run time.
# The kit's deck takes a net as protected when any diffusion joins it, which passes the wires into the memories: their
# abstracts carry no antenna values, and a memory's driver joins its net only through upper metal. The copy counts
# only a diode (more than 0.16 um2 of antenna diffusion) as protection.
# usage: antenna_strict.sh GDS TOPCELL OUTDIR [keep]
# With keep (the closure ECO's diode stages), a report in OUTDIR whose stamp matches the content of the GDS, the kit's
# deck and these two scripts is counted again without a new run of the deck, which takes over half an hour.
set -euo pipefail
gds=$1
top=$2
# the deck resolves a relative report path from the GDS's folder, so the folder is made absolute here
out=$(realpath -m "$3")
keep=${4:-}
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
for file in "$gds" "$deck_dir/antenna.drc"; do
  if [ ! -f "$file" ]; then
    echo "antenna: FAIL $file is missing"
    exit 1
  fi
done
mkdir -p "$out"
here=$(dirname "$0")
stamp=$(cat "$gds" "$deck_dir/antenna.drc" "$0" "$here/antenna_count.py" | sha256sum | cut -d' ' -f1)
if [ "$keep" = keep ] && [ -f "$out/antenna.lyrdb" ] && [ "$(cat "$out/input.sha256" 2>/dev/null)" = "$stamp" ]; then
  echo "antenna: the report of the same GDS is kept ($out/antenna.lyrdb)"
  exec python3 "$here/antenna_count.py" "$out/antenna.lyrdb"
fi
rm -f "$out/antenna.lyrdb" "$out/input.sha256"
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" > "$out/strict.drc"
# the three edits must all have taken
for pattern in '"d" => diode, var =>' 'area(d) > 0.16 ? 0 : area' "script_dir = '$deck_dir'"; do
  if ! grep -qF "$pattern" "$out/strict.drc"; then
    echo "antenna: FAIL the deck copy lacks '$pattern'"
    exit 1
  fi
done
klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" -rd report="$out/antenna.lyrdb" \
  -rd log="$out/antenna_deck.log" > "$out/klayout.log" 2>&1
echo "$stamp" > "$out/input.sha256"
python3 "$here/antenna_count.py" "$out/antenna.lyrdb"
