#!/bin/bash
# ----------------------------------------------------------------------------
# run_bank_path.sh : build and run the bank path unit testbench
# ----------------------------------------------------------------------------
# Usage: tests/unit/run_bank_path.sh [STAGE_ENTRIES [SEED [STAGING_FILE]]]
# STAGING_FILE takes the place of rtl/part/hist_staging.sv, so that the bench
# can be seen to fail on a changed copy.
set -euo pipefail
cd "$(dirname "$0")/../.."

entries=${1:-8}
seed=${2:-1}
staging=${3:-rtl/part/hist_staging.sv}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
out=build/unit/bank_path_${entries}_$(basename "$staging" .sv)
mkdir -p "$out"

# Rebuilt every run, which takes about half a minute
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
  +define+FUNCTIONAL \
  --top-module bank_path_tb -GSTAGE_ENTRIES="$entries" \
  --Mdir "$out" -o bank_path_tb \
  rtl/common/hist_pkg.sv \
  rtl/common/hist_sram_2p.sv \
  rtl/part/hist_merge.sv \
  "$staging" \
  rtl/part/hist_bank.sv \
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  tests/unit/bank_path_tb.sv > "$out/build.log" 2>&1 || { tail -n 40 "$out/build.log"; exit 1; }

"$out/bank_path_tb" +verilator+rand+reset+2 +verilator+seed+"$seed" +seed="$seed" | tee "$out/run_$seed.log"
grep -q '^PASS' "$out/run_$seed.log"
