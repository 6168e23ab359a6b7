#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/../.."

out=${HANDOFF_SDC_TEST_DIR:-build/report/test_handoff_sdc}
build=${REPORT_BUILD:-build}
passed=0
failed=0
rm -rf "$out"
mkdir -p "$out"

sta_run=(sta -no_init -no_splash -threads 2 -exit)

# name, expected exit (0 or non-zero), expected line, command
expect() {
  local name=$1 want=$2 line=$3 status=0
  shift 3
  "$@" > "$out/$name.log" 2>&1 || status=$?
  if [ $((status == 0)) -eq $((want == 0)) ] && grep -q -- "$line" "$out/$name.log"; then
    echo "pass  $name: exit $status, $(grep -m1 -- "$line" "$out/$name.log" | cut -c1-140)"
    passed=$((passed + 1))
  else
    echo "FAIL  $name: exit $status, expected exit $want and '$line', see $out/$name.log"
    failed=$((failed + 1))
  fi
}

# hand-off folder, sign-off build folder, mode, corner
check() {
  env REPORT_HANDOFF="$1" REPORT_BUILD="$2" REPORT_LEVEL=kampar_engine REPORT_MODE=$3 REPORT_CORNER=$4 \
    "${sta_run[@]}" flow/report/handoff_sdc.tcl
}

# the partition's netlist and parasitics as the hand-off names them
views() {
  local folder=$1
  mkdir -p "$folder"
  ln -sf "$(realpath -m "$build/kampar_engine/6_final.v")" "$folder/kampar_engine.v"
  ln -sf "$(realpath -m "$build/kampar_engine/6_final.spef")" "$folder/kampar_engine.spef"
  for corner in slow fast; do
    ln -sf "$(realpath -m "$build/kampar_engine/6_final_$corner.spef")" "$folder/kampar_engine_$corner.spef"
  done
}

# the partition's constraints as the hand-off target writes them from sign-off's run
views "$out/good"
expect write 0 "handoff-sdc-kampar_engine-shift-fast: done" \
  make --no-print-directory handoff-sdc-kampar_engine HANDOFF="$out/good" HANDOFF_SIGNOFF="$build/signoff"
for mode in func shift; do
  for corner in slow fast; do
    expect good_${mode}_$corner 0 "hand-off sdc kampar_engine.$mode.$corner: PASS" check "$out/good" "$build" $mode $corner
  done
done
good_sdc=$out/good/kampar_engine.func.slow.sdc

# the hand-off as it was: the committed constraints under their own names
views "$out/present"
cp constraints/kampar_engine.func.sdc constraints/kampar_engine.shift.sdc "$out/present/"
expect present_names 1 "/present/kampar_engine.func.slow.sdc is missing" check "$out/present" "$build" func slow

# the committed constraints, which source sign-off's helper, under the checked name
cp constraints/kampar_engine.func.sdc "$out/present/kampar_engine.func.slow.sdc"
expect present 1 "source /opt/signoff/sdc.tcl: the constraints read a file that is not in the hand-off" \
  check "$out/present" "$build" func slow

# a constraint file that reads another outside the hand-off
views "$out/outside"
cp "$out/good/kampar_engine.func.fast.sdc" "$out/outside/"
echo "read_sdc $(realpath constraints/kampar_engine.func.sdc)" >> "$out/outside/kampar_engine.func.fast.sdc"
expect outside 1 "the constraints read a file that is not in the hand-off: .*constraints/kampar_engine.func.sdc" check "$out/outside" "$build" func fast

# the core clock 0.1 ns shorter, which sign-off did not time
views "$out/period"
sed 's/-period 8\.470000 /-period 8.370000 /' "$good_sdc" > "$out/period/kampar_engine.func.slow.sdc"
expect period 1 "FAIL setup slack .* over 0.002 ns apart" check "$out/period" "$build" func slow

# loads stated in fF against a Liberty in pF
views "$out/units"
sed 's/^set_units .*/set_units -time ns -capacitance fF -resistance kOhm/' "$good_sdc" > "$out/units/kampar_engine.func.slow.sdc"
expect units 1 "capacitance scale 1e-15 does not match library scale 1e-12" check "$out/units" "$build" func slow

# no parasitics at the corner
views "$out/no_spef"
cp "$good_sdc" "$out/no_spef/"
rm "$out/no_spef/kampar_engine_slow.spef"
expect no_spef 1 "/no_spef/kampar_engine_slow.spef is missing" check "$out/no_spef" "$build" func slow

# a sign-off report without the mode's figure at the corner
mkdir -p "$out/no_figure/signoff/kampar_engine"
python3 -c '
import json, sys
report = json.load(open(sys.argv[1]))
del report["figures"]["setup_slack_func_slow_1p08V_125C_ns"]
json.dump(report, open(sys.argv[2], "w"))' "$build/signoff/kampar_engine/report.json" "$out/no_figure/signoff/kampar_engine/report.json"
expect no_figure 1 "no figure setup_slack_func_slow_1p08V_125C_ns in" check "$out/good" "$out/no_figure" func slow

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
