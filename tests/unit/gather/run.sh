#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${1:-$root/build/unit/gather}
mkdir -p "$build"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module gather_tb -Mdir "$build" \
    "$root/tests/unit/gather/gather_tb.sv" "$root/tests/unit/gather/mfe_clock_gate.v" \
    "$root/rtl/mfe_gather.v" "$root/rtl/mfe_index_pack.v" "$root/rtl/mfe_fill_xbar.v" > "$build/verilate.log"
passed=0
failed=0
for test in random grid errors offsets rate_random rate_grid rate_latency; do
    for seed in 1 2 3; do
        if "$build/Vgather_tb" +test=$test +seed=$seed > "$build/$test.$seed.log" && grep -q '^BENCH PASS' "$build/$test.$seed.log"; then
            passed=$((passed + 1))
        else
            failed=$((failed + 1))
            echo "failed: $test seed $seed ($build/$test.$seed.log)"
        fi
        grep '^RESULT in_flight' "$build/$test.$seed.log" || true
    done
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
