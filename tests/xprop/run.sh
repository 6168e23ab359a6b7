#!/bin/bash
# Four-state reset simulation of the RTL with the kit's functional SRAM and
# clock gate models. A second run without any reset must fail.
set -u
cd "$(dirname "$0")/../.."

build=build/xprop
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p $build

models="$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
  $cells/sg13g2_udp.v $cells/sg13g2_stdcell.v"
for model in $models; do
  if [ ! -f $model ]; then
    echo "xprop: FAIL, $model is missing"
    exit 1
  fi
done

# Icarus cannot run the RTL's concurrent assertions, so they are left out
iverilog -g2012 -gno-assertions -DFUNCTIONAL -o $build/xprop.vvp -s xprop_tb $models \
  rtl/kampar_pkg.sv $(ls rtl/*.sv | grep -v kampar_pkg.sv) tests/xprop/xprop_tb.sv > $build/build.log 2>&1
if [ $? -ne 0 ]; then
  grep -v sorry $build/build.log | tail -20
  echo "xprop: FAIL, build"
  exit 1
fi

echo "run with both resets at 4 cycles of their clocks"
vvp -n $build/xprop.vvp > $build/run.log 2>&1
grep -E "ERROR|STATUS|cycles|XPROP" $build/run.log

echo "run without a reset, which must fail"
vvp -n $build/xprop.vvp +reset_cycles=0 > $build/run_no_reset.log 2>&1
grep -E "ERROR|cycles|XPROP" $build/run_no_reset.log | head -4
grep -E "XPROP" $build/run_no_reset.log

status=0
if ! grep -q "^XPROP PASS" $build/run.log; then
  echo "xprop: FAIL"
  status=1
fi
if grep -q "^XPROP PASS" $build/run_no_reset.log || ! grep -q "^XPROP FAIL" $build/run_no_reset.log; then
  echo "xprop: the run without a reset did not fail, so the test cannot fail"
  status=1
fi
[ $status -eq 0 ] && echo "xprop: PASS (and fails as expected without a reset)"
exit $status
