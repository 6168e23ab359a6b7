#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/../.."

out=build/report/test
build=${REPORT_BUILD:-build}
engine_db=${ENGINE_DB:-build/kampar_engine/6_final.odb}
top_db=${TOP_DB:-build/kampar_edt/3_3_detail_place.odb}
passed=0
failed=0
rm -rf "$out"
mkdir -p "$out"

openroad_run=(env QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads 2 -exit)
sta_run=(sta -no_init -no_splash -threads 2 -exit)

# a check that must exit non-zero and print the expected line
expect_fail() {
  local name=$1 line=$2 status=0
  shift 2
  "$@" > "$out/$name.log" 2>&1 || status=$?
  if [ $status -ne 0 ] && grep -q -- "$line" "$out/$name.log"; then
    echo "pass  $name: exit $status, $(grep -m1 -- "$line" "$out/$name.log" | cut -c1-120)"
    passed=$((passed + 1))
  else
    echo "FAIL  $name: exit $status, expected '$line', see $out/$name.log"
    failed=$((failed + 1))
  fi
}

# fault name, source database, level
faulty_database() {
  mkdir -p "$out/$1/$3"
  FAULT=$1 FAULT_FROM=$2 FAULT_TO=$out/$1/$3/6_final.odb "${openroad_run[@]}" tests/report/fault.tcl > "$out/$1.build.log" 2>&1
}

# flat timing: no routed top
mkdir -p "$out/empty"
expect_fail flat_no_top "the routed kampar_edt is missing" \
  env REPORT_BUILD=$out/empty REPORT_DIR=$out/empty REPORT_CORNER=slow "${sta_run[@]}" flow/report/flat_timing.tcl

# flat timing: the partition's netlist holds no cells, so it would be timed as a box
mkdir -p "$out/boxed/kampar_edt" "$out/boxed/kampar_engine"
printf 'module kampar_edt (clk);\n  input clk;\n  kampar_engine u_engine0 (.clk(clk));\nendmodule\n' > "$out/boxed/kampar_edt/6_final.v"
printf 'module kampar_engine (clk);\n  input clk;\nendmodule\n' > "$out/boxed/kampar_engine/6_final.v"
touch "$out/boxed/kampar_edt/6_final_slow.spef" "$out/boxed/kampar_engine/6_final_slow.spef"
expect_fail flat_boxed "u_engine0 is not linked as a module" \
  env REPORT_BUILD=$out/boxed REPORT_DIR=$out/boxed REPORT_CORNER=slow "${sta_run[@]}" flow/report/flat_timing.tcl

# flat timing: the routed design against a 2 ns core clock
sed 's/-period 8.47/-period 2.0/' constraints/kampar_edt.func.sdc > "$out/fast_clock.sdc"
expect_fail flat_setup "setup slack -[0-9.]* ns at the slow corner" \
  env REPORT_BUILD=$build REPORT_DIR=$out/fast_clock REPORT_SDC=$out/fast_clock.sdc REPORT_CORNER=slow "${sta_run[@]}" flow/report/flat_timing.tcl

# flat timing: the partition's parasitics cut down to their first net
mkdir -p "$out/bare/kampar_edt" "$out/bare/kampar_engine"
for file in 6_final.v 6_final_slow.spef; do
  ln -sf "$(realpath -m "$build/kampar_edt/$file")" "$out/bare/kampar_edt/$file"
done
ln -sf "$(realpath -m "$build/kampar_engine/6_final.v")" "$out/bare/kampar_engine/6_final.v"
awk '{ print } /^\*D_NET/ { net = 1 } net && /^\*END/ { exit }' "$build/kampar_engine/6_final_slow.spef" \
  > "$out/bare/kampar_engine/6_final_slow.spef"
expect_fail flat_bare "[1-9][0-9]* loaded drivers without parasitics" \
  env REPORT_BUILD=$out/bare REPORT_DIR=$out/bare REPORT_CORNER=slow "${sta_run[@]}" flow/report/flat_timing.tcl

# clock skew: no arrival tables, then a pin without a clock arrival
mkdir -p "$out/arrivals"
expect_fail skew_no_table "cannot read" env REPORT_DIR=$out/arrivals python3 flow/report/clock_skew.py
for corner in slow fast; do
  printf '%s\n' "clock group kind pins min_ns max_ns mean_ns" "clk u_engine0 flops 2343 1.40 1.52 1.46" \
    "clk top flops 2842 -inf 1.61 1.50" "clk all flops 5185 -inf 1.61 1.48" "axi_clk all flops 104 1.1 1.2 1.15" \
    > "$out/arrivals/clock_arrival_$corner.txt"
done
expect_fail skew_no_arrival "no finite arrival" env REPORT_DIR=$out/arrivals python3 flow/report/clock_skew.py

# utilization: no routed top, then a partition with half its cells removed
expect_fail utilization_no_top "the routed kampar_edt is missing" \
  env REPORT_BUILD=$out/empty REPORT_LEVEL=kampar_edt "${openroad_run[@]}" flow/report/utilization.tcl
if faulty_database sparse "$engine_db" kampar_engine; then
  expect_fail utilization_sparse "utilization kampar_engine: FAIL" \
    env REPORT_BUILD=$out/sparse REPORT_LEVEL=kampar_engine "${openroad_run[@]}" flow/report/utilization.tcl
else
  echo "FAIL  utilization_sparse: could not build the faulty copy of $engine_db, see $out/sparse.build.log"
  failed=$((failed + 1))
fi

# channels: no top, then the east engines moved 40 um away from the west ones
expect_fail channels_no_top "the routed kampar_edt is missing" \
  env REPORT_BUILD=$out/empty "${openroad_run[@]}" flow/report/channels.tcl
if faulty_database spread "$top_db" kampar_edt; then
  expect_fail channels_spread "FAIL plain and over 30 um" \
    env REPORT_BUILD=$out/spread "${openroad_run[@]}" flow/report/channels.tcl
else
  echo "FAIL  channels_spread: could not build the faulty copy of $top_db, see $out/spread.build.log"
  failed=$((failed + 1))
fi

# channels: a net across the macro rows that no RTL signal names, then a
# plan whose rows of crossing signals do not add up to its count
if faulty_database stray "$top_db" kampar_edt; then
  expect_fail channels_stray "nets without an RTL signal: 1 (net999999)" \
    env REPORT_BUILD=$out/stray "${openroad_run[@]}" flow/report/channels.tcl
  expect_fail channels_stray_sum "the kinds add up to [0-9]* nets, not the [0-9]* functional nets" \
    env REPORT_BUILD=$out/stray "${openroad_run[@]}" flow/report/channels.tcl
else
  echo "FAIL  channels_stray: could not build the faulty copy of $top_db, see $out/stray.build.log"
  failed=$((failed + 1))
fi
sed 's/^     - 73$/     - 83/' doc/plan.rst > "$out/plan_count.rst"
expect_fail channels_plan_count "the plan's rows add up to 419 signals, not its 409" \
  env REPORT_BUILD=$build REPORT_PLAN=$out/plan_count.rst "${openroad_run[@]}" flow/report/channels.tcl

# IR drop: 30 mV at the top and 10 mV inside the partition (3.33% in all),
# then a partition log cut short before the solver's report, then no runs
ir_runs() {
  local root=$1 engine_drop=$2
  mkdir -p "$root/signoff/kampar_edt/ir" "$root/signoff/kampar_edt/layout" "$root/signoff/kampar_engine/ir"
  printf 'kampar_engine u_engine0 (.clk(clk));\nkampar_engine u_engine1 (.clk(clk));\n' > "$root/signoff/kampar_edt/layout/final.v"
  echo '{}' | tee "$root/signoff/kampar_edt/report.json" > "$root/signoff/kampar_engine/report.json"
  for rail in VDD VSS; do
    printf 'Supply voltage   : 1.20e+00 V\nWorstcase IR drop: 3.00e-02 V\n' > "$root/signoff/kampar_edt/ir/$rail.log"
    printf 'Supply voltage   : 1.20e+00 V\n%b' "$engine_drop" > "$root/signoff/kampar_engine/ir/$rail.log"
    printf 'Instance,Terminal,Layer,X location,Y location,Voltage\n' > "$root/signoff/kampar_edt/ir/$rail.voltage.csv"
  done
  echo "u_engine0,VDD,TopMetal1,100.0,100.0,1.180000" >> "$root/signoff/kampar_edt/ir/VDD.voltage.csv"
  echo "u_engine0,VSS,TopMetal1,100.0,100.0,0.020000" >> "$root/signoff/kampar_edt/ir/VSS.voltage.csv"
}
ir_runs "$out/ir_high" 'Worstcase IR drop: 1.00e-02 V\n'
expect_fail ir_high "ir drop: FAIL VDD 3.33%, VSS 3.33% over 3%" env REPORT_BUILD=$out/ir_high python3 flow/report/ir_drop.py
ir_runs "$out/ir_cut" 'Worstcase voltage: 1.19e+00 V\n'
expect_fail ir_cut "no 'Worstcase IR drop' in" env REPORT_BUILD=$out/ir_cut python3 flow/report/ir_drop.py
expect_fail ir_no_run "no finished sign-off run $out/empty/signoff/kampar_edt" env REPORT_BUILD=$out/empty python3 flow/report/ir_drop.py

# read latency: five cycles at one port, then a missing pass, then a long
# window, each in the RTL run beside a good gate-level run; then the same slow
# port at gate level, and no gate-level run
latency_log() {
  for engine in 0 1 2 3; do
    for pass in 0 1; do
      echo "read_latency engine $engine pass $pass = $([ "$engine$pass" = "$1" ] && echo 5 || echo 4) cycles (largest with contention 5)"
    done
  done | grep -v "engine ${2:-x} pass 1"
  echo "window_cycles ${3:-18959}"
}
latency_log none > "$out/latency_good.input"
latency() {
  env REPORT_LATENCY_LOG=$1 REPORT_LATENCY_GATE_LOG=$2 python3 flow/report/latency.py
}
latency_log 21 > "$out/latency_slow.input"
expect_fail latency_slow "RTL: engine 2 pass 1 takes 5 cycles" latency $out/latency_slow.input $out/latency_good.input
latency_log none 3 > "$out/latency_missing.input"
expect_fail latency_missing "RTL: no read latency for engine 3 pass 1" \
  latency $out/latency_missing.input $out/latency_good.input
latency_log none x 28001 > "$out/latency_window.input"
expect_fail latency_window "latency: FAIL RTL: window time 28,001 cycles" \
  latency $out/latency_window.input $out/latency_good.input
expect_fail latency_gate_slow "latency: FAIL gate level: engine 2 pass 1 takes 5 cycles" \
  latency $out/latency_good.input $out/latency_slow.input
expect_fail latency_no_gate "latency: FAIL gate level: cannot read $out/empty/run.log" \
  latency $out/latency_good.input $out/empty/run.log

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
