#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/../.."

out=build/report/test_clock_groups
build=${REPORT_BUILD:-build}
passed=0
failed=0
rm -rf "$out"
mkdir -p "$out/empty"

openroad_run=(env QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads 4 -exit)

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

groups() {
  local dir=$1
  shift
  env REPORT_DIR="$dir" python3 flow/report/clock_groups.py "$@"
}

# the routed top at the slow and typical corners
for corner in slow typ; do
  expect session_$corner 0 "register table: $out/release/clock_groups_${corner}_registers.txt" \
    env REPORT_BUILD="$build" REPORT_DIR="$out/release" REPORT_CORNER=$corner "${openroad_run[@]}" flow/report/clock_groups.tcl
done
table=$out/release/clock_groups_slow_registers.txt

# no routed top
expect session_no_database 1 "$out/empty/kampar_edt/6_final.odb is missing" \
  env REPORT_BUILD="$out/empty" REPORT_DIR="$out/empty" REPORT_CORNER=slow "${openroad_run[@]}" flow/report/clock_groups.tcl

# a sign-off run of another layout, so the flow's own extraction is read
mkdir -p "$out/other_run/layout" "$out/other_run/parasitics"
ln -sf "$(realpath "$build/kampar_edt/6_final_slow.spef")" "$out/other_run/parasitics/slow_1p08V_125C.spef"
ln -sf "$(realpath "$build/kampar_edt/5_4_eco.odb")" "$out/other_run/layout/final.odb"
expect other_run 0 "parasitics   $build/kampar_edt/6_final_slow.spef (flow extraction, $out/other_run/layout/final.odb differs" \
  env REPORT_BUILD="$build" REPORT_SIGNOFF_RUN="$out/other_run" REPORT_DIR="$out/other_run" REPORT_CORNER=slow \
  "${openroad_run[@]}" flow/report/clock_groups.tcl

# the routed top within a loose bound, and a copy with one port register
# moved 0.9 ns after the mean, which the goal must catch at any build
expect slow_loose 0 "clock groups: PASS every port register within 0.60 ns" \
  env REPORT_DIR="$out/release" REPORT_PORT_BOUND=0.60 python3 flow/report/clock_groups.py slow
expect slow_tight 1 "clock groups: FAIL slow clk: [0-9]* port registers outside 0.01 ns" \
  env REPORT_DIR="$out/release" REPORT_PORT_BOUND=0.01 python3 flow/report/clock_groups.py slow
mkdir -p "$out/late"
awk -F '\t' 'BEGIN { OFS = "\t" } $1 == "register" && $2 == "clk" && $3 ~ /^port_/ && !done { $6 = $6 + 0.9; done = 1 } { print }' \
  "$table" > "$out/late/clock_groups_slow_registers.txt"
expect late_port 1 "clock groups: FAIL slow clk: [0-9]* port registers outside 0.40 ns, worst +0.9[0-9]* ns" groups "$out/late" slow

# missing corner, cut table, rows left out, unreadable latency, no registers
expect no_table 1 "cannot read $out/empty/clock_groups_fast_registers.txt" groups "$out/empty" fast
mkdir -p "$out/cut" "$out/short" "$out/bad" "$out/none"
head -n 2000 "$table" > "$out/cut/clock_groups_slow_registers.txt"
expect cut 1 "ends without its row count, after [0-9]* rows" groups "$out/cut" slow
awk -F '\t' '$1 == "register" && $2 == "clk" && ++dropped <= 500 { next }
  /^# rows / { split($0, words, " "); $0 = "# rows " (words[3] - 500) } { print }' "$table" > "$out/short/clock_groups_slow_registers.txt"
expect short 1 "registers listed give a mean of" groups "$out/short" slow
awk -F '\t' 'BEGIN { OFS = "\t" } $1 == "register" && !done { $6 = "n/a"; done = 1 } { print }' "$table" \
  > "$out/bad/clock_groups_slow_registers.txt"
expect bad_line 1 "cannot parse .* 'n/a' is not a number" groups "$out/bad" slow
awk -F '\t' '$1 == "register" || $1 == "macro" || $1 == "partition" { next } /^# rows / { $0 = "# rows 0" } { print }' \
  "$table" > "$out/none/clock_groups_slow_registers.txt"
expect no_registers 1 "slow: no registers in" groups "$out/none" slow

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
