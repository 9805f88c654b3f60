#!/bin/sh
# Runs every model configuration of runs.txt and compares its outcome.
set -u
out=${1:-build/model}
mkdir -p "$out"
number=0
grep -v "^#" "${2:-model/murphi/runs.txt}" | while read -r model constants expected; do
    number=$((number + 1))
    name="$out/run$number"
    : > "$name.sed"
    if [ "$constants" != "-" ]; then
        for pair in $(echo "$constants" | tr ',' ' '); do
            echo "s/^  ${pair%%=*}: [a-z0-9]*;/  ${pair%%=*}: ${pair#*=};/" >> "$name.sed"
        done
    fi
    sed -f "$name.sed" "model/murphi/$model" > "$name.m"
    if [ "$constants" != "-" ]; then
        for pair in $(echo "$constants" | tr ',' ' '); do
            grep -q "^  ${pair%%=*}: ${pair#*=};" "$name.m" || { echo "FAIL $model $constants: $pair not set"; exit 1; }
        done
    fi
    rumur --threads 4 --output "$name.c" "$name.m" > "$name.rumur.log" 2>&1 || { echo "FAIL $model $constants: rumur"; exit 1; }
    gcc -O2 -mcx16 -o "$name" "$name.c" -lpthread || { echo "FAIL $model $constants: gcc"; exit 1; }
    timeout 300 "./$name" > "$name.log" 2>&1
    if [ $? -eq 124 ]; then
        echo "FAIL $model $constants: time-out after 300 s"
        exit 1
    fi
    states=$(grep -E 'states, [0-9]+ rules fired' "$name.log" | awk '{print $1}')
    if grep -q "$expected" "$name.log"; then
        echo "ok   $model $constants: $expected ($states states)"
    else
        seen=$(grep -A2 'error trace for' "$name.log" | tail -1)
        echo "FAIL $model $constants: expected '$expected', saw '${seen:-no error}' ($states states)"
        exit 1
    fi
done
