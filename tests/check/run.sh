#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/../.."

out=build/check/test
engine_db=${ENGINE_DB:-build/kampar_engine/4_gpl.odb}
top_db=${TOP_DB:-build/kampar_edt/3_3_detail_place.odb}
passed=0
failed=0
rm -rf "$out"
mkdir -p "$out"

openroad_run() {
  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads 2 -exit "$1"
}

outcome() {
  if [ "$1" = ok ]; then
    echo "pass  $2"
    passed=$((passed + 1))
  else
    echo "FAIL  $2"
    failed=$((failed + 1))
  fi
}

# fault name, database, check that must catch it
expect_fault() {
  local fault=$1 db=$2 name=$3 status=0
  local copy=$out/$fault.odb log=$out/$fault.log
  if ! FAULT=$fault FAULT_FROM=$db FAULT_TO=$copy openroad_run tests/check/fault.tcl > $out/$fault.build.log 2>&1; then
    outcome bad "$fault: could not build the faulty copy of $db, see $out/$fault.build.log"
    return
  fi
  TARGETS_DB=$copy openroad_run flow/check/targets.tcl > $log 2>&1 || status=$?
  if [ $status -ne 0 ] && grep -q "^FAIL $name " $log; then
    outcome ok "$fault: exit $status, $(grep "^FAIL $name " $log | tr -s ' ')"
  else
    outcome bad "$fault: exit $status, expected FAIL $name, see $log"
  fi
}

expect_pass() {
  local level=$1 db=$2 status=0
  local log=$out/$level.log
  TARGETS_DB=$db openroad_run flow/check/targets.tcl > $log 2>&1 || status=$?
  if [ $status -eq 0 ]; then
    outcome ok "$level: exit 0 on $db, $(grep -c '^PASS' $log) checks"
  else
    outcome bad "$level: exit $status on $db: $(grep '^FAIL' $log | tr -s ' ' | paste -sd ';')"
  fi
}

expect_fault pin_north "$engine_db" pins.south
expect_fault engine_flipped "$top_db" macros.engines
expect_pass kampar_engine "$engine_db"
expect_pass kampar_edt "$top_db"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
