#!/bin/bash
# ----------------------------------------------------------------------------
# run_part_gap_end.sh : build and run the partition gap-end testbench
# ----------------------------------------------------------------------------
# Usage: tests/unit/run_part_gap_end.sh [RTL_ROOT]
# RTL_ROOT holds the rtl/ tree under test and defaults to this repository, so
# the bench can be run against another checkout.
set -euo pipefail

root=$(realpath "${1:-$(dirname "$0")/../..}")
cd "$(dirname "$0")/../.."

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
out=build/unit/part_gap_end_$(basename "$root")
log=$out/run.log
mkdir -p "$out"

if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
  +define+FUNCTIONAL \
  --top-module part_gap_end_tb \
  --Mdir "$out" -o part_gap_end_tb \
  tests/unit/lint.vlt \
  "$root/rtl/common/hist_pkg.sv" \
  "$root/rtl/common/hist_clock_gate.sv" \
  "$root/rtl/common/hist_sync2.sv" \
  "$root/rtl/common/hist_sram_2p.sv" \
  "$root"/rtl/part/*.sv \
  tests/unit/models/sg13g2_slgcp_1.v \
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  tests/unit/part_gap_end_tb.sv > "$out/build.log" 2>&1; then
  tail -n 40 "$out/build.log"
  echo "FAIL build of $root, see $out/build.log"
  exit 1
fi

# The simulator's own notices start with "- " and are kept out of the log,
# so that the bench's verdict is its last line.
"$out/part_gap_end_tb" +verilator+quiet | grep -v '^- ' > "$log" || true
cat "$log"

if [ "$(tail -n 1 "$log")" != "PASS" ]; then
  grep '^FAIL' "$log" > /dev/null || echo "FAIL run on $root ended without a verdict"
  exit 1
fi
