#!/bin/sh
# Unit testbench of kampar_engine: tests/engine/run.sh [depth] [seed] [windows]
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
depth=${1:-16}
seed=${2:-1}
windows=${3:-4}
work=$root/build/engine_dev/depth$depth
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

mkdir -p "$work"

# FifoDepth is a package constant, so other depths build from a copy of the package
sed "s/localparam int FifoDepth = [0-9]*;/localparam int FifoDepth = $depth;/" \
  "$root/rtl/kampar_pkg.sv" > "$work/kampar_pkg.sv"

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-SPECIFYIGN \
  +define+FUNCTIONAL \
  --top-module engine_tb --Mdir "$work/obj" -o engine_tb \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "$cells/sg13g2_udp.v" \
  "$cells/sg13g2_stdcell.v" \
  "$work/kampar_pkg.sv" \
  "$root/rtl/kampar_clock_gate.sv" \
  "$root/rtl/kampar_sram_256x32.sv" \
  "$root/rtl/kampar_engine_read_fifo.sv" \
  "$root/rtl/kampar_engine_unpack.sv" \
  "$root/rtl/kampar_engine_divider.sv" \
  "$root/rtl/kampar_engine_build.sv" \
  "$root/rtl/kampar_engine_fill.sv" \
  "$root/rtl/kampar_engine_pack.sv" \
  "$root/rtl/kampar_engine_write_fifo.sv" \
  "$root/rtl/kampar_engine_bist.sv" \
  "$root/rtl/kampar_engine.sv" \
  "$root/tests/engine/engine_tb.sv" > "$work/build.log" 2>&1 || { tail -40 "$work/build.log"; exit 1; }

"$work/obj/engine_tb" +seed="$seed" +windows="$windows" | tee "$work/run_$seed.log"
grep -q '^PASS' "$work/run_$seed.log"
