#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/../.."

gds=${ANTENNA_GDS:-build/kampar_edt/6_final.gds}
database=${ANTENNA_DB:-build/kampar_edt/6_final.odb}
out=${ANTENNA_DIR:-build/report/antenna}

fail() {
  echo "antenna: FAIL, $*"
  exit 1
}

[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
rules=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
kit_deck=${ANTENNA_KIT_DECK:-$rules/antenna.drc}
[ -f "$kit_deck" ] || fail "no kit antenna deck $kit_deck"
mkdir -p "$out" || fail "cannot make $out"

# strict deck, built from the kit's own at every run
# The kit deck takes diffusion on the finished net as protection for every
# layer. The edit drops that flag, so every gate is held to the rule without
# a diode, and zeroes a layer's ratio only where the net already reaches more
# than 0.16 um2 of diffusion through that layer and the ones below it.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$rules'|" "$kit_deck" > "$out/strict.drc" || fail "sed could not edit $kit_deck"
python3 flow/report/antenna.py deck "$kit_deck" "$out/strict.drc" "$rules" || exit 1

# antenna run on the top's GDS
if [ -n "${ANTENNA_LYRDB:-}" ]; then
  lyrdb=$ANTENNA_LYRDB
  echo "report $lyrdb taken as given, klayout not run"
else
  [ -f "$gds" ] || fail "no GDS $gds"
  command -v klayout > /dev/null || fail "klayout is not installed"
  echo "gds $gds, sha256 $(sha256sum "$gds" | cut -d' ' -f1)"
  lyrdb=$out/antenna.lyrdb
  rm -f "$lyrdb"

  # KLayout takes a relative report path from the GDS folder, and still exits
  # with 0 when it cannot write the report, so the paths are absolute and the
  # log is read for errors.
  start=$(date +%s)
  klayout -b -r "$out/strict.drc" -rd input="$(realpath "$gds")" -rd topcell=kampar_edt \
    -rd report="$(realpath -m "$lyrdb")" -rd threads=4 > "$out/klayout.log" 2>&1 ||
    fail "klayout stopped with status $?, see $out/klayout.log"
  echo "klayout run $(($(date +%s) - start)) s at 4 threads, log $out/klayout.log"
  ! grep -m1 "ERROR" "$out/klayout.log" || fail "klayout reported an error, see $out/klayout.log"
  [ -s "$lyrdb" ] || fail "klayout wrote no report $lyrdb"
  polygons=$(sed -n 's/.*Total no. of polygons in the design is \([0-9]*\)$/\1/p' "$out/klayout.log")
  [ "${polygons:-0}" -gt 0 ] || fail "klayout read no polygons from $gds"
  echo "$polygons polygons read"
fi

# gates named from the routed database
python3 flow/report/antenna.py report "$lyrdb" "$database" "$out"
