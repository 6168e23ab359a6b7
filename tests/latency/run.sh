#!/bin/bash
# Read latency at every engine port and the worst-case window time, on the
# RTL with the kit's functional SRAM models, or with "gate" on the routed
# netlists of both levels. A second run with the latency limit lowered to
# 3 cycles must fail, to show that the test can fail.
set -u
cd "$(dirname "$0")/../.."

level=${1:-rtl}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

case $level in
  rtl)
    build=build/latency
    ;;
  gate)
    build=build/latency/gate
    ;;
  *)
    echo "usage: $0 [rtl|gate]"
    exit 2
    ;;
esac
mkdir -p $build
rm -f $build/run.log $build/run_limit3.log $build/netlists.log

if [ $level = rtl ]; then
  design="tests/latency/sg13g2_slgcp_1.sv rtl/kampar_pkg.sv $(ls rtl/*.sv | grep -v kampar_pkg.sv)"
  timeout=600
else
  # the netlists that flat timing reads
  if ! sta -no_init -no_splash -exit tests/latency/netlists.tcl > $build/netlists.log 2>&1; then
    cat $build/netlists.log
    echo "latency test $level: FAIL, no routed netlists"
    exit 1
  fi
  netlists=$(sed -n 's/^netlist //p' $build/netlists.log)
  for input in $netlists $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v; do
    if [ ! -f $input ]; then
      echo "latency test $level: FAIL, $input is missing"
      exit 1
    fi
  done
  echo "latency test $level: $(echo $netlists)"

  # The kit models clock their UDPs from the delayed nets of $setuphold, which
  # Verilator leaves undriven, so the pins drive the UDPs directly. Every flop
  # output gets 0.1 ns. With zero delay some flops sample a neighbour's new
  # value, and the read latency came out at 3 cycles with wrong row data.
  sed -e '/^\s*wire delayed_/d' -e 's/delayed_//g' \
      -e 's/^\(\s*\)buf (Q, int_fwire_IQ);/\1buf #0.1 (Q, int_fwire_IQ);/' \
      -e 's/^\(\s*\)not (int_fwire_IQN, int_fwire_IQ);/\1not #0.1 (int_fwire_IQN, int_fwire_IQ);/' \
      $cells/sg13g2_stdcell.v > $build/cells.v
  design="$cells/sg13g2_udp.v $build/cells.v $netlists"
  timeout=3600
fi

start=$SECONDS
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-SPECIFYIGN \
  --top-module kampar_latency_tb +define+FUNCTIONAL --timescale 1ns/1ps \
  -Mdir $build/obj -o kampar_latency_tb \
  $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $design tests/latency/kampar_latency_tb.sv > $build/build.log 2>&1
if [ $? -ne 0 ]; then
  tail -20 $build/build.log
  echo "latency test $level: build failed"
  exit 1
fi
echo "latency test $level: built in $((SECONDS - start)) s"

# Every flop and memory word without reset starts from a random value, so
# nothing rests on the simulator's zeros. The seed is fixed to repeat a run.
random="+verilator+rand+reset+2 +verilator+seed+1"
start=$SECONDS
timeout $timeout $build/obj/kampar_latency_tb $random > $build/run.log 2>&1 &
normal_run=$!
timeout $timeout $build/obj/kampar_latency_tb $random +latency_limit=3 > $build/run_limit3.log 2>&1 &
lowered_run=$!
wait $normal_run
normal=$?
wait $lowered_run
lowered=$?

echo "run with the specified limits (4 cycles, 28000 cycles), $((SECONDS - start)) s"
grep -E "^(ERROR|read_latency|window_cycles|LATENCY TEST)|walltime" $build/run.log
echo "run with the latency limit lowered to 3 cycles, which must fail"
grep -E "^(ERROR|LATENCY TEST)" $build/run_limit3.log

status=0
for run in $normal $lowered; do
  [ $run -eq 124 ] && echo "latency test $level: a run was stopped after $timeout s"
done
if [ $normal -ne 0 ] || ! grep -q "^LATENCY TEST PASS" $build/run.log; then
  echo "latency test $level: FAIL"
  status=1
fi
if [ $lowered -eq 0 ] || ! grep -q "read latency [0-9]* cycles, limit 3$" $build/run_limit3.log \
   || ! grep -q "^LATENCY TEST FAIL" $build/run_limit3.log; then
  echo "latency test $level: the run with a 3-cycle limit did not fail on the latency, so the test cannot fail"
  status=1
fi
[ $status -eq 0 ] && echo "latency test $level: PASS (and fails as expected at a 3-cycle limit)"
exit $status
