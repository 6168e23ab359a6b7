#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/../.."

out=${CORRELATION_TEST_DIR:-build/report/test_correlation}
passed=0
failed=0
rm -rf "$out"
mkdir -p "$out"

# a run that must exit with the given status and print the expected line
expect() {
  local name=$1 status=$2 line=$3 actual=0
  shift 3
  "$@" > "$out/$name.log" 2>&1 || actual=$?
  if [ $actual -eq "$status" ] && grep -q -- "$line" "$out/$name.log"; then
    echo "pass  $name: exit $actual, $(grep -m1 -- "$line" "$out/$name.log" | cut -c1-120)"
    passed=$((passed + 1))
  else
    echo "FAIL  $name: exit $actual, expected exit $status and '$line', see $out/$name.log"
    failed=$((failed + 1))
  fi
}

correlation() {
  local root=$1
  shift
  env REPORT_BUILD=$root/build REPORT_DIR=$root/report python3 flow/report/correlation.py "$@"
}

# sign-off tables and flow endpoint files that agree: 60 register endpoints
# 10 ps apart and one output at each level, mode and corner
good_case() {
  local root=$1 level run mode corner side scene order
  for level in kampar_edt kampar_engine; do
    run=$([ $level = kampar_edt ] && echo kampar_edt || echo kampar_engine)
    order=$([ $level = kampar_edt ] && echo spef_first || echo sdc_first)
    for mode in func shift; do
      mkdir -p "$root/report/correlation/$level/$mode/$order"
      for corner in slow_1p08V_125C fast_1p32V_m40C; do
        scene=${corner%%_*}
        side=$([ $scene = slow ] && echo max || echo min)
        mkdir -p "$root/build/signoff/$run/timing/$mode/$corner"
        awk -v side=$side -v scene=$scene -v flow="$root/report/correlation/$level/$mode/$order/${scene}_$side.txt" '
          BEGIN {
            OFS = "\t"
            print "sdc", "create_clock", "-name", "clk", "-period", "8.470000", "ports:clk"
            for (check = 0; check < 2; check++) {
              line_side = check ? "min" : "max"
              for (number = 0; number < 60; number++) {
                print "slack", line_side, check ? "hold" : "setup", 0, sprintf("%.6f", 0.05 + 0.01 * number), \
                  "r" number "_reg/D", "s" number "_reg/Q"
              }
              print "slack", line_side, check ? "output hold" : "output setup", 1, "0.300000", "dout[0]", "s0_reg/Q"
            }
            print "worst", "max", "0.050000"
            print "worst", "min", "0.050000"
            print "reference", "clk", "ref_reg/CLK", "1.000000"
            print "end"
            for (number = 0; number < 60; number++) {
              print "r" number "_reg/D", side == "max" ? "setup" : "hold", sprintf("%.6f", 0.05 + 0.01 * number) > flow
            }
            print "dout[0]", side == "max" ? "output setup" : "output hold", "0.300000" > flow
            print "end", 61 > flow
          }' > "$root/build/signoff/$run/timing/$mode/$corner/sta.tsv"
        printf 'reference\tclk\tref_reg/CLK\t%s\t1.000000\t1.000000\t1.000000\n' $scene \
          >> "$root/report/correlation/$level/$mode/$order/reference.txt"
      done
    done
  done
}

# copy of the good case with one flow slack moved
shifted_case() {
  local root=$1 file=$2 endpoint=$3 amount=$4
  cp -r "$out/good" "$root"
  awk -F'\t' -v OFS='\t' -v name="$endpoint" -v amount="$amount" \
    '$1 == name { $3 = sprintf("%.6f", $3 + amount) } { print }' "$out/good/$file" > "$root/$file"
}

good_case "$out/good"
expect good 0 "correlation: PASS largest difference 0.0000 ns over 8 tables" correlation "$out/good"

# the top's func setup at one endpoint 0.1 ns better in the flow
shifted_case "$out/shifted" report/correlation/kampar_edt/func/spef_first/slow_max.txt r3_reg/D 0.1
expect shifted 1 "correlation: FAIL.*r3_reg/D over the bound of 0.02 ns" correlation "$out/shifted"

# a flow endpoint outside sign-off's worst 50 that the flow puts among its own
shifted_case "$out/entered" report/correlation/kampar_edt/func/spef_first/fast_min.txt r58_reg/D -0.6
expect entered 1 "kampar_edt func hold: largest difference -0.6000 ns at r58_reg/D" correlation "$out/entered"

# the partition's bound apart from the top's
shifted_case "$out/engine" report/correlation/kampar_engine/shift/sdc_first/fast_min.txt r7_reg/D 0.05
expect engine_default 1 "correlation: FAIL.*r7_reg/D over the bound of 0.02 ns" correlation "$out/engine"
expect engine_bound 0 "correlation: PASS largest difference 0.0500 ns" correlation "$out/engine" --engine-bound 0.06
expect engine_bound_top 1 "kampar_edt func setup: largest difference +0.1000 ns at r3_reg/D over the bound of 0.06 ns" \
  correlation "$out/shifted" --bound 0.06 --engine-bound 0.2

# sign-off's table cut short in the middle of its slack lines
cp -r "$out/good" "$out/truncated"
table=build/signoff/kampar_edt/timing/shift/slow_1p08V_125C/sta.tsv
head -n 40 "$out/good/$table" > "$out/truncated/$table"
expect truncated 1 "correlation: FAIL.*sta.tsv does not close with its end line" correlation "$out/truncated"

# sign-off's table without its reference lines
cp -r "$out/good" "$out/unreferenced"
table=build/signoff/kampar_engine/timing/func/fast_1p32V_m40C/sta.tsv
grep -v '^reference' "$out/good/$table" > "$out/unreferenced/$table"
expect unreferenced 1 "correlation: FAIL.*sta.tsv has no reference lines" correlation "$out/unreferenced"

# a flow endpoint file missing, then one with a line that does not parse
cp -r "$out/good" "$out/missing"
rm "$out/missing/report/correlation/kampar_engine/shift/sdc_first/fast_min.txt"
expect missing 1 "correlation: FAIL.*cannot read .*kampar_engine/shift/sdc_first/fast_min.txt" correlation "$out/missing"
cp -r "$out/good" "$out/garbled"
file=report/correlation/kampar_edt/shift/spef_first/slow_max.txt
sed '5s/\t[0-9.]*$/\tnan ns/' "$out/good/$file" > "$out/garbled/$file"
expect garbled 1 "correlation: FAIL.*slow_max.txt:5: cannot parse" correlation "$out/garbled"

# a listed endpoint that the flow does not time
cp -r "$out/good" "$out/dropped"
file=report/correlation/kampar_edt/func/spef_first/slow_max.txt
grep -v '^r4_reg/D' "$out/good/$file" | sed 's/^end\t61$/end\t60/' > "$out/dropped/$file"
expect dropped 1 "correlation: FAIL.*r4_reg/D (setup) is missing in the flow" correlation "$out/dropped"

# the flow session for the top in release 1.2's order, asked for and not there
expect no_order 1 "correlation: FAIL.*kampar_edt/func/sdc_first/slow_max.txt" correlation "$out/good" --show kampar_edt:sdc_first

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
