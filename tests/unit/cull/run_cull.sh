#!/bin/sh
set -e
cd "$(dirname "$0")/../../.."
out=${OUT:-build/unit/cull}
build=$out/cull_sim
mkdir -p "$build"

python3 tests/unit/cull/cull_vectors.py --count "${COUNT:-2700}" --seed "${SEED:-1}" --output $out/cull_vectors

status=0
for pipes in 1 2 3; do
    verilator --binary --timing -j 4 -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC \
        --top-module cull_tb -GCULL_PIPES=$pipes --Mdir "$build/pipes$pipes" -o cull_tb \
        tests/unit/cull/cull_tb.v tests/unit/cull/mfe_clock_gate.v \
        rtl/mfe_cull.v rtl/mfe_cull_pipe.v rtl/mfe_fma32.v > "$build/build$pipes.log" 2>&1
    "$build/pipes$pipes/cull_tb" +vectors=$out/cull_vectors +seed="${SEED:-1}" > "$build/run$pipes.log"
    grep -E "FAIL|CULL_PIPES|meshlets,|passed" "$build/run$pipes.log" | head -30
    tail -1 "$build/run$pipes.log" | grep -q "CULL PASS" || status=1
done
exit $status
