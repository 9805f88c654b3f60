#!/bin/sh
set -e
cd "$(dirname "$0")/../../.."
build=build/unit/cull/fma_sim
mkdir -p "$build"

python3 tests/unit/cull/fma_vectors.py --count 240000 --seed "${SEED:-1}" --output build/unit/cull/fma_vectors.hex

verilator --binary --timing -j 4 -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC \
    --top-module fma_tb --Mdir "$build" -o fma_tb \
    tests/unit/cull/fma_tb.v rtl/mfe_fma32.v > "$build/build.log"

"$build/fma_tb" +vectors=build/unit/cull/fma_vectors.hex | tee "$build/run.log"
tail -1 "$build/run.log" | grep -q "FMA PASS"
