#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# eco_bench.sh : runs the top-level bench on the patched ECO copy
# -----------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/.."

eco=$PWD/build/eco
src=$eco/bench_src
bench=$eco/tb
patches="eco/rtl.patch eco/tb.patch eco/model.patch eco/cases.patch"
if [ "${1:-}" = "--base" ]; then
    bench=$eco/tb_base
    patches="eco/tb.patch eco/model.patch eco/cases.patch"
    shift
fi
if [ $# -ne 0 ]; then
    echo "usage: scripts/eco_bench.sh [--base]"
    exit 2
fi
export RUNS=${RUNS:-"test=hot_irq"}

# Fresh copy, with the bench build kept outside it
rm -rf "$src"
mkdir -p "$src/scripts" "$src/build" "$bench" "$eco/ccache"
cp -a rtl tb tests model "$src/"
cp -a scripts/run_bench.sh "$src/scripts/"
ln -s "$bench" "$src/build/tb"
ln -s "$eco/ccache" "$src/build/ccache"
rm -f "$bench"/test=*.log

# Patches
for patch in $patches; do
    if [ ! -f "$patch" ]; then
        case $patch in
            eco/model.patch | eco/cases.patch) continue ;;
        esac
        echo "missing $patch"
        echo "0 passed, 1 failed"
        exit 1
    fi
    if ! patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d "$src" < "$patch"; then
        echo "$patch does not apply"
        echo "0 passed, 1 failed"
        exit 1
    fi
done

# Runs
"$src/scripts/run_bench.sh" | tee "$bench/summary.log"
status=${PIPESTATUS[0]}

# On the unchanged RTL the failures are the evidence, so they are kept
if [ "$bench" = "$eco/tb_base" ]; then
    {
        grep " FAIL " "$bench/summary.log"
        grep -h "BENCH FAIL\|%Error" "$bench"/test=*.log
    } > "$eco/base_fail.log" 2> /dev/null
fi
exit "$status"
