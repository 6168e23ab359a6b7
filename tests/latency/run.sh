#!/bin/bash
# Read latency at every engine port and the worst-case window time, on the
# RTL with the kit's functional SRAM models. A second run with the latency
# limit lowered to 3 cycles must fail, to show that the test can fail.
set -u
cd "$(dirname "$0")/../.."

build=build/latency
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p $build

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  --top-module kampar_latency_tb +define+FUNCTIONAL --timescale 1ns/1ps \
  -Mdir $build/obj -o kampar_latency_tb \
  $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  tests/latency/sg13g2_slgcp_1.sv rtl/kampar_pkg.sv $(ls rtl/*.sv | grep -v kampar_pkg.sv) \
  tests/latency/kampar_latency_tb.sv > $build/build.log 2>&1
if [ $? -ne 0 ]; then
  tail -20 $build/build.log
  echo "latency test: build failed"
  exit 1
fi

echo "run with the specified limits (4 cycles, 28000 cycles)"
$build/obj/kampar_latency_tb | tee $build/run.log
normal=${PIPESTATUS[0]}

echo "run with the latency limit lowered to 3 cycles, which must fail"
$build/obj/kampar_latency_tb +latency_limit=3 > $build/run_limit3.log 2>&1
lowered=$?
grep -E "ERROR|LATENCY TEST" $build/run_limit3.log

status=0
if [ $normal -ne 0 ] || ! grep -q "^LATENCY TEST PASS" $build/run.log; then
  echo "latency test: FAIL"
  status=1
fi
if [ $lowered -eq 0 ] || grep -q "^LATENCY TEST PASS" $build/run_limit3.log; then
  echo "latency test: the run with a 3-cycle limit passed, so the test cannot fail"
  status=1
fi
[ $status -eq 0 ] && echo "latency test: PASS (and fails as expected at a 3-cycle limit)"
exit $status
