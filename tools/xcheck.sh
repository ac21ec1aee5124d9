#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# xcheck.sh : four-state reset check of hist_top in poppy
# -----------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/.."

work=build/xcheck
seeds=${SEEDS:-"1 2 3"}
limit_s=${XCHECK_TIMEOUT_S:-600}
bench=tests/xcheck/hist_xcheck_tb.sv
cells=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# ============================================================================
# Inputs
# ============================================================================
rtl=$(jq -r '.files[]' designs/hist_top.json 2>/dev/null)
if [ -z "$rtl" ]; then
    echo "xcheck: FAIL, no file list in designs/hist_top.json"
    exit 1
fi
for file in $rtl $bench "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
            "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"; do
    if [ ! -f "$file" ]; then
        echo "xcheck: FAIL, missing $file"
        exit 1
    fi
done

mkdir -p "$work"
{
    echo "+define+FUNCTIONAL"
    echo "-nospecify"
    echo "--timescale 1ns/1ps"
    echo "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
    echo "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    echo "-v $cells/sg13g2_udp.v"
    echo "-v $cells/sg13g2_stdcell.v"
    printf '%s\n' $rtl
    echo "$bench"
} > "$work/files.f"

# ============================================================================
# One run: exit 0 only with the pass line and no error
# ============================================================================
run() {
    local seed=$1 log=$2
    shift 2
    timeout "$limit_s" poppy sim -f "$work/files.f" --top hist_xcheck_tb --seed "$seed" "$@" > "$log" 2>&1
    local status=$?
    if [ $status -eq 124 ]; then
        echo "time-out after ${limit_s} s"
        return 1
    fi
    grep -m 1 "^xcheck: hclk phase" "$log"
    grep -m 10 -E "Error|error:|xcheck: .* is " "$log"
    [ $status -eq 0 ] && grep -q "^XCHECK PASS" "$log" && ! grep -q "XCHECK FAIL" "$log"
}

# ============================================================================
# Self-test: with no reset pulse the check must fail
# ============================================================================
if [ "${1:-}" = "--self-test" ]; then
    echo "xcheck self-test: no reset pulse, seed 1"
    if run 1 "$work/self_test.log" +skip_reset; then
        echo "xcheck self-test: FAIL, the check passed a design that was never reset"
        exit 1
    fi
    echo "xcheck self-test: PASS (the check failed as it must, see $work/self_test.log)"
    exit 0
fi

# ============================================================================
# Seeds
# ============================================================================
failed=0
for seed in $seeds; do
    log="$work/seed_$seed.log"
    if run "$seed" "$log" "$@"; then
        echo "xcheck seed $seed: PASS"
    else
        echo "xcheck seed $seed: FAIL, see $log"
        failed=$((failed + 1))
    fi
done

if [ $failed -ne 0 ]; then
    echo "xcheck: FAIL, $failed of $(echo $seeds | wc -w) seeds"
    exit 1
fi
echo "xcheck: PASS, $(echo $seeds | wc -w) seeds"
