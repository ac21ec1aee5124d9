#!/bin/bash
# ----------------------------------------------------------------------------
# run_part_smoke.sh : build and run the partition smoke testbench
# ----------------------------------------------------------------------------
# Usage: tests/unit/run_part_smoke.sh [SEED]
set -euo pipefail
cd "$(dirname "$0")/../.."

seed=${1:-7}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
out=build/unit/part_smoke
mkdir -p "$out"

# Lint of the partition alone, then the bench build
verilator --lint-only -Wall -Wno-PINCONNECTEMPTY +define+FUNCTIONAL --top-module hist_part \
  tests/unit/lint.vlt \
  rtl/common/hist_pkg.sv \
  rtl/common/hist_clock_gate.sv \
  rtl/common/hist_sync2.sv \
  rtl/common/hist_sram_2p.sv \
  rtl/part/*.sv \
  tests/unit/models/sg13g2_slgcp_1.v \
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
  +define+FUNCTIONAL \
  --top-module part_smoke_tb -GSEED="$seed" \
  --Mdir "$out" -o part_smoke_tb \
  tests/unit/lint.vlt \
  rtl/common/hist_pkg.sv \
  rtl/common/hist_clock_gate.sv \
  rtl/common/hist_sync2.sv \
  rtl/common/hist_sram_2p.sv \
  rtl/part/*.sv \
  tests/unit/models/sg13g2_slgcp_1.v \
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  tests/unit/part_smoke_tb.sv > "$out/build.log" 2>&1 || { tail -n 40 "$out/build.log"; exit 1; }

"$out/part_smoke_tb" | tee "$out/run_$seed.log"
grep -q '^PASS' "$out/run_$seed.log"
