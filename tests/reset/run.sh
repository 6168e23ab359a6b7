#!/bin/bash
# No flop with an asynchronous reset is read by the other clock domain, on
# the top's rtl with the partitions as blackboxes. The case with such a flop
# must fail.
set -u
cd "$(dirname "$0")/../.."

build=build/reset_crossing
lib=build/kit/lib
mkdir -p $build
for file in $lib/sg13g2_stdcell_slow_1p08V_125C.lib $lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib $lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib; do
  if [ ! -f $file ]; then
    echo "reset crossing: FAIL, $file is missing"
    exit 1
  fi
done

netlist() {
  local top=$1 json=$2
  shift 2
  yosys -q -l $build/$top.log -p "
    read_liberty -lib $lib/sg13g2_stdcell_slow_1p08V_125C.lib $lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib $lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
    read_slang -D SYNTHESIS --top $top --ignore-assertions --blackboxed-module kampar_engine $*
    hierarchy -check -top $top
    proc
    flatten
    opt_clean
    write_json $json" > /dev/null 2>&1
}

status=0
top_rtl="rtl/kampar_pkg.sv $(ls rtl/*.sv | grep -v kampar_pkg.sv)"
if ! netlist kampar_edt $build/kampar_edt.json $top_rtl; then
  tail -5 $build/kampar_edt.log
  echo "reset crossing: FAIL, the top's rtl was not read"
  exit 1
fi
python3 tests/reset/crossing.py $build/kampar_edt.json kampar_edt clk,axi_clk || status=1

echo "case with an asynchronously reset flop read on the other clock, which must fail"
if ! netlist reset_crossing_case $build/case.json tests/cases/reset/reset_crossing_case.sv; then
  tail -5 $build/reset_crossing_case.log
  echo "reset crossing: FAIL, the case was not read"
  exit 1
fi
if python3 tests/reset/crossing.py $build/case.json reset_crossing_case clk,axi_clk; then
  echo "reset crossing: the case passed, so the check cannot fail"
  status=1
fi

[ $status -eq 0 ] && echo "reset crossing: PASS (and fails as expected on the case)"
exit $status
