#!/bin/bash
# ----------------------------------------------------------------------------
# run_bin_unit.sh : build and run the bin unit testbench
# ----------------------------------------------------------------------------
# Usage: tests/unit/run_bin_unit.sh [SEED [RTL_FILE]]
# RTL_FILE takes the place of rtl/part/hist_bin_unit.sv, so that the bench
# can be seen to fail on a changed copy.
set -euo pipefail
cd "$(dirname "$0")/../.."

seed=${1:-1}
unit=${2:-rtl/part/hist_bin_unit.sv}
out=build/unit/bin_unit_$(basename "$unit" .sv)
mkdir -p "$out"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
  --top-module bin_unit_tb --Mdir "$out" -o bin_unit_tb \
  rtl/common/hist_pkg.sv "$unit" tests/unit/bin_unit_tb.sv > "$out/build.log" 2>&1 || { tail -n 40 "$out/build.log"; exit 1; }

"$out/bin_unit_tb" +verilator+rand+reset+2 +verilator+seed+"$seed" +seed="$seed" | tee "$out/run_$seed.log"
grep -q '^PASS' "$out/run_$seed.log"
