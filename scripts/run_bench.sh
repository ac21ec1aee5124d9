#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run_bench.sh : builds the top-level testbench once and runs every test
# -----------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/.."

build=build/tb
period=8.695
# Every run at full length: the sign-off set in designs/hist_top.json is shorter. The second
# resets run, at another hclk phase, starts every flop and memory of the RTL from random values.
runs=${RUNS:-"test=workload test=shapes test=directed,long test=staging test=protocol test=link test=regs test=resets test=resets,seed=3,verilator+rand+reset+2,verilator+seed+7 test=model_cases test=gap_end"}
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# RTL in package-first order
rtl=$(ls rtl/common/hist_pkg.sv rtl/common/*.sv rtl/part/*.sv rtl/top/*.sv 2>/dev/null | awk '!seen[$0]++')
for file in rtl/top/hist_top.sv rtl/part/hist_part.sv; do
    if [ ! -f "$file" ]; then
        echo "missing $file"
        echo "0 passed, 1 failed"
        exit 1
    fi
done

# Case files the bench does not list would go unplayed
for hex in tests/cases/*.hex; do
    [ -e "$hex" ] || continue
    name=$(basename "$hex" .hex)
    if ! grep -q "\"$name\"" tb/hist_tb_cases.svh; then
        echo "case $name is not in the bench's case list"
        echo "0 passed, 1 failed"
        exit 1
    fi
done

# Build, through ccache when the machine has it
mkdir -p "$build"
if command -v ccache > /dev/null; then
    export OBJCACHE=ccache
    export CCACHE_DIR=$PWD/build/ccache
fi
if [ -n "${NOBUILD:-}" ] && [ -x "$build/obj/hist_tb" ]; then
    :
elif ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
        +define+FUNCTIONAL +incdir+tb --top-module hist_tb -Mdir "$build/obj" -o hist_tb \
        $rtl \
        "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
        "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
        tests/unit/models/sg13g2_slgcp_1.v \
        tb/hist_tb.sv > "$build/build.log" 2>&1; then
    grep -m 20 "%Error" "$build/build.log"
    echo "build failed, see $build/build.log"
    echo "0 passed, 1 failed"
    exit 1
fi

# Runs
passed=0
failed=0
total_start=$(date +%s.%N)
for run in $runs; do
    test=$run
    log="$build/$run.log"
    start=$(date +%s.%N)
    timeout 300 "$build/obj/hist_tb" $(echo "+$run" | sed 's/,/ +/g') "+period_ns=$period" > "$log" 2>&1
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    last=$(grep -v '^- ' "$log" | tail -n 1)
    if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error" "$log"; then
        passed=$((passed + 1))
        printf "%-18s PASS %6.1f s  %s\n" "$test" "$seconds" "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
    else
        failed=$((failed + 1))
        reason=$(grep -m 1 "BENCH FAIL\|%Error" "$log")
        printf "%-18s FAIL %6.1f s  %s\n" "$test" "$seconds" "${reason:-$last}"
    fi
done
total=$(echo "$(date +%s.%N) - $total_start" | bc)
printf "runs took %.1f s\n" "$total"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
