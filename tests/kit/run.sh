#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/../.."

out=build/kit/test
platform=$FLOW_HOME/platforms/ihp-sg13g2
withdrawn=RM_IHPSG13_1P_1024x64_c2_bm_bist
stack=RM_IHPSG13_2P_256x32_c2_bm_bist
passed=0
failed=0
rm -rf "$out"
mkdir -p "$out"

expect() {
  local outcome=$1 name=$2
  shift 2
  local log=$out/$name.log status=0
  "$@" > "$log" 2>&1 || status=$?
  if [ "$outcome" = pass ] && [ $status -eq 0 ]; then
    echo "pass  $name"
    passed=$((passed + 1))
  elif [ "$outcome" = refuse ] && [ $status -ne 0 ] && grep -q "withdrawn shape $withdrawn" "$log"; then
    echo "pass  $name (refused: $(grep -o "kit: .*" "$log" | head -1))"
    passed=$((passed + 1))
  else
    echo "FAIL  $name (exit $status, expected $outcome), see $log"
    failed=$((failed + 1))
  fi
}

synth() {
  SYNTH_TOP=kit_probe SYNTH_FILES=$1 SYNTH_NETLIST=$2 SYNTH_REPORTS=$out \
    yosys -q -c flow/synth/synth.tcl
}

read_db() {
  KIT_TEST_NETLIST=$1 openroad -no_init -no_splash -exit tests/kit/read.tcl
}

# kit copy
expect pass kit_has_no_withdrawn_view \
  bash -c "! find build/kit -name '$withdrawn*' | grep -q . && ! grep -rlq $withdrawn build/kit --exclude-dir=test --exclude-dir=logs"
expect pass kit_has_stack_views \
  bash -c "ls build/kit/lef/$stack.lef build/kit/gds/$stack.gds build/kit/lib/${stack}_{slow_1p08V_125C,typ_1p20V_25C,fast_1p32V_m55C}.lib"

# synthesis: an instance of the withdrawn shape stops, the current 512x64 passes
expect pass synth_current synth tests/kit/current_macro.sv "$out/current.v"
expect refuse synth_withdrawn synth tests/kit/withdrawn_macro.sv "$out/withdrawn.v"

# database: netlist instance, lef and liberty names
sed "s/RM_IHPSG13_1P_512x64_c2_bm_bist/$withdrawn/" "$out/current.v" > "$out/withdrawn_netlist.v"
expect pass read_current read_db "$out/current.v"
expect refuse read_withdrawn_instance read_db "$out/withdrawn_netlist.v"
expect refuse read_withdrawn_lef \
  env KIT_TEST_LEF="$platform/lef/$withdrawn.lef" KIT_TEST_NETLIST="$out/current.v" \
  openroad -no_init -no_splash -exit tests/kit/read.tcl
expect refuse read_withdrawn_liberty \
  env KIT_TEST_LIB="$platform/lib/${withdrawn}_slow_1p08V_125C.lib" KIT_TEST_NETLIST="$out/current.v" \
  openroad -no_init -no_splash -exit tests/kit/read.tcl

echo "kit: $passed passed, $failed failed"
[ $failed -eq 0 ]
