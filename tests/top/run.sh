#!/usr/bin/env bash
# usage: tests/top/run.sh [test ...]
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${TOP_TEST_BUILD:-$root/build/top_dev/sim}
seed=${SEED:-1}
threads=${THREADS:-4}
rtl=${TOP_TEST_RTL:-$root/rtl}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
  tests=(window latency greedy axi errors enable bist reset_core reset_axi reset_sweep reset_both parity)
fi

mkdir -p "$build"
verilator --binary --timing --assert -j "$threads" \
  +define+FUNCTIONAL --x-assign unique --x-initial unique \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD \
  --top-module tb_top --Mdir "$build" -o tb_top \
  -I"$root/tests/top" \
  "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$rtl/kampar_pkg.sv" \
  "$rtl/kampar_clock_gate.sv" \
  "$rtl/kampar_keep_buffer.sv" \
  "$rtl/kampar_reset_sync.sv" \
  "$rtl/kampar_sram_512x64.sv" \
  "$rtl/kampar_request_queue.sv" \
  "$rtl/kampar_ingest.sv" \
  "$rtl/kampar_tile_buffer.sv" \
  "$rtl/kampar_bank_arbiter.sv" \
  "$rtl/kampar_sequencer.sv" \
  "$rtl/kampar_output_packer.sv" \
  "$rtl/kampar_axi_regs.sv" \
  "$rtl/kampar_bist_port.sv" \
  "$rtl/kampar_edt.sv" \
  "$root/tests/top/top_test_pkg.sv" \
  "$root/tests/top/engine_model.sv" \
  "$root/tests/top/tb_top.sv" > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }

failed=0
for name in "${tests[@]}"; do
  log=$build/$name.log
  "$build/tb_top" +test="$name" +verilator+seed+"$seed" +verilator+rand+reset+2 > "$log" 2>&1 || true
  if grep -q "^PASS $name" "$log"; then
    echo "PASS $name"
  else
    echo "FAIL $name (see $log)"
    failed=1
  fi
done
exit $failed
