#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/../.."

out=build/report/antenna_test
database=${ANTENNA_DB:-build/kampar_edt/6_final.odb}
release=tests/cases/antenna/release_1_2.lyrdb
kit_deck=${PDK_ROOT:-}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
passed=0
failed=0
rm -rf "$out"
mkdir -p "$out"

# name, exit status wanted, line wanted, then the environment for the report
expect() {
  local name=$1 wanted=$2 line=$3 status=0
  shift 3
  env ANTENNA_DIR="$out/$name" ANTENNA_DB="$database" "$@" flow/report/antenna.sh > "$out/$name.log" 2>&1 || status=$?
  if [ $status -eq "$wanted" ] && grep -q -- "$line" "$out/$name.log"; then
    echo "pass  $name: exit $status, $(grep -m1 -- "$line" "$out/$name.log" | cut -c1-120)"
    passed=$((passed + 1))
  else
    echo "FAIL  $name: exit $status, expected $wanted and '$line', see $out/$name.log"
    failed=$((failed + 1))
  fi
}

# release 1.2: two gate inputs over the rule
expect release 1 "antenna: FAIL, 2 gate inputs at or over 200, worst 200.42 at _07552_/A1" ANTENNA_LYRDB=$release
expect release_second 1 "^pin_hold_2613338/A (sg13g2_dlygate4sd3_1) .* 200.00  Metal2" ANTENNA_LYRDB=$release

# the same report without its items
awk '/<item>/ { skip = 1 } !skip { print } /<\/item>/ { skip = 0 }' "$release" > "$out/clean.lyrdb"
expect clean 0 "antenna: PASS, no gate input at or over 200" ANTENNA_LYRDB=$out/clean.lyrdb

# a report cut short, one that is missing, and an item with a value that does not parse
head -c 20000 "$release" > "$out/truncated.lyrdb"
expect truncated 1 "antenna: FAIL, cannot parse $out/truncated.lyrdb" ANTENNA_LYRDB=$out/truncated.lyrdb
expect no_report 1 "antenna: FAIL, cannot read $out/absent.lyrdb" ANTENNA_LYRDB=$out/absent.lyrdb
sed '0,/float: 168.360777587/s//float: 168.36.0/' "$release" > "$out/bad_value.lyrdb"
expect bad_value 1 "has a value that cannot be parsed: \[#m3_ratio\] float: 168.36.0" ANTENNA_LYRDB=$out/bad_value.lyrdb

# a report from a deck that still counts diodes
sed 's/\[#has_diode\] float: 0/[#has_diode] float: 1/' "$release" > "$out/diode.lyrdb"
expect diode 1 "counts a protection diode, so the deck is not the strict one" ANTENNA_LYRDB=$out/diode.lyrdb

# kit decks that the edit no longer fits: a reworded diode flag, and a second
# evaluation that the edit would also change
sed 's/area(d) > 0.16 ? 1 : 0/area(d) >= 0.16 ? 1 : 0/' "$kit_deck" > "$out/kit_reworded.drc"
expect deck_reworded 1 "lacks: diode_presence = evaluate_nets(gate, { 'd' => diode }, \"put('has_diode', 0)\")" \
  ANTENNA_KIT_DECK=$out/kit_reworded.drc ANTENNA_LYRDB=$release
sed 's/^    { var => eval(layer.to_s) },$/&\n    { var => eval(layer.to_s) },/' "$kit_deck" > "$out/kit_extra.drc"
expect deck_extra 1 "the edit changed 5 lines of $out/kit_extra.drc" \
  ANTENNA_KIT_DECK=$out/kit_extra.drc ANTENNA_LYRDB=$release

# the first gate moved into engine 0, then the second off every instance
sed -e 's/1595\.97,/1000.0,/g; s/1596\.12,/1000.15,/g; s/,92\([0-9]\)\./,202\1./g' "$release" > "$out/inside.lyrdb"
expect inside 1 "worst 200.42 at u_engine0 (inside kampar_engine)" ANTENNA_LYRDB=$out/inside.lyrdb
sed -e 's/2483\.18,/10.0,/g; s/2483\.31,/10.13,/g' "$release" > "$out/astray.lyrdb"
expect astray 1 "antenna: FAIL, no instance holds the gate at (10.065, 16" ANTENNA_LYRDB=$out/astray.lyrdb

# the strict deck on one gate under a large Metal1 plate: a diffusion joined
# on Metal1 protects it, one joined only on Metal2 does not
for joined in metal1 metal2; do
  if ! "${PYTHON_EXE:-python3}" tests/report/antenna_layout.py "$out/gate_$joined.gds" $joined > "$out/gate_$joined.build.log" 2>&1; then
    echo "FAIL  gate_$joined: could not write the layout, see $out/gate_$joined.build.log"
    failed=$((failed + 1))
  fi
done
expect gate_metal1 0 "antenna: PASS, no gate input at or over 200" ANTENNA_GDS=$out/gate_metal1.gds
expect gate_metal2 1 "antenna: FAIL, 1 gate input at or over 200, worst 450.45 at _07552_/A1" ANTENNA_GDS=$out/gate_metal2.gds

# a GDS that klayout cannot read, one without polygons, and none at all
echo "not a layout" > "$out/junk.gds"
expect junk_gds 1 "antenna: FAIL, klayout stopped with status 1" ANTENNA_GDS=$out/junk.gds
"${PYTHON_EXE:-python3}" -c "import klayout.db as db; layout = db.Layout(); layout.create_cell('kampar_edt'); layout.write('$out/empty.gds')"
expect empty_gds 1 "antenna: FAIL, klayout read no polygons from $out/empty.gds" ANTENNA_GDS=$out/empty.gds
expect no_gds 1 "antenna: FAIL, no GDS $out/absent.gds" ANTENNA_GDS=$out/absent.gds

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
