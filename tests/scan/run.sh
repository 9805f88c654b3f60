#!/bin/bash
set -u

mode=${1:-netlist}
netlist=${2:-build/mfe/9_final.v}
chains=${3:-build/mfe/7_scan_chains.txt}
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${BUILD_DIR:-$root/build/mfe}/scan_sim/$mode
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
cd "$root"
rm -rf "$out"
mkdir -p "$out/cells"

for input in "$netlist" "$chains"; do
    if [ ! -s "$input" ]; then
        echo "SCAN FAIL: $input does not exist; run the flow through stitching first"
        exit 1
    fi
done

# CELL MODELS
# The kit ships behavioural models for RVT alone, so LVT and SLVT get run-time copies under their own names. The
# models have no delays, so a flop on a deeper branch of the clock tree would take its neighbour's new QN at the same
# edge: every flop output gets 20 ps in the copies.
for model in "$cells"/asap7sc7p5t_*_RVT_TT_*.v "$cells"/empty.v; do
    for suffix in R L SL; do
        copy=$out/cells/${suffix}_$(basename "$model")
        sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_${suffix}/g" \
            -e 's/^\(\s*\)buf (\(QN\?\), \(int_fwire_IQN\?\));/\1buf #0.02 (\2, \3);/' "$model" > "$copy"
    done
done
delayed=$(grep -c 'buf #0.02' "$out/cells/R_asap7sc7p5t_SEQ_RVT_TT_220101.v")
if [ "$delayed" -lt 20 ]; then
    echo "SCAN FAIL: the flop models took the output delay in only $delayed places"
    exit 1
fi

# CHAIN LENGTHS
lengths=$(awk '$1 == "chain" { printf "+length%d=%d ", $2, $4 }' "$chains")
if [ $(echo $lengths | wc -w) != 8 ]; then
    echo "SCAN FAIL: $chains lists $(echo $lengths | wc -w) chains, not 8"
    exit 1
fi

# Every scan flop of the netlist must sit on a chain.
listed=$(awk '$1 == "chain" { total += $4 } END { print total + 0 }' "$chains")
flops=$(grep -cE '^\s*SDF[HL]x[0-9]+_ASAP7_75t_(R|L|SL) ' "$netlist")
if [ "$listed" != "$flops" ]; then
    echo "SCAN FAIL: the chains hold $listed flops, and the netlist has $flops scan flops"
    exit 1
fi
echo "SCAN $flops scan flops, all on the 8 chains"

# Arguments: folder, netlist.
run_bench() {
    local folder=$1
    local design=$2
    mkdir -p "$folder"
    if ! iverilog -g2012 -o "$folder/scan.vvp" -s mfe_scan_tb tests/scan/mfe_scan_tb.v "$design" \
            tb/models/*.v "$out"/cells/*.v > "$folder/build.log" 2>&1; then
        grep -v "sorry: ifnone" "$folder/build.log" | head -n 20
        echo "SCAN FAIL: the bench does not build"
        return 1
    fi
    vvp -n "$folder/scan.vvp" $lengths > "$folder/run.log" 2>&1
    cat "$folder/run.log"
    grep -qx "SCAN PASS" "$folder/run.log" && ! grep -q "SCAN FAIL" "$folder/run.log"
}

case $mode in
    netlist)
        run_bench "$out" "$netlist"
        ;;
    bad)
        # The committed bad case takes one flop out of chain 3. The bench must fail on that chain alone.
        case_script=tests/cases/scan/skip_flop.tcl
        if ! tclsh "$case_script" "$netlist" "$chains" "$out/edited.v"; then
            echo "SCAN FAIL: $case_script does not apply to $netlist"
            exit 1
        fi
        if run_bench "$out" "$out/edited.v"; then
            echo "SCAN BAD INPUT MISSED: the bench passed $case_script"
            exit 1
        fi
        if grep -q "SCAN FAIL: chain 3 measures" "$out/run.log" && [ $(grep -c "SCAN FAIL" "$out/run.log") = 2 ]; then
            echo "SCAN BAD INPUT DETECTED: chain 3 failed on its length and polarity, as it must"
            exit 0
        fi
        echo "SCAN BAD INPUT MISSED: the bench failed, but not on chain 3 alone"
        exit 1
        ;;
    *)
        echo "usage: $0 netlist|bad [NETLIST] [CHAINS]"
        exit 1
        ;;
esac
