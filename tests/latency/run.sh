#!/bin/bash
set -u

mode=${1:-rtl}
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${BUILD_DIR:-$root/build/checks}/latency/$mode
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
rm -rf "$out"
mkdir -p "$out"
cd "$root"

rtl_files() {
    python3 -c "import json; print(' '.join('$1/' + f for f in json.load(open('design.json'))['files']))"
}

# BUILD AND RUN
# Arguments: output folder, extra compiler options, sources; LATENCY_ARGS holds plusargs.
run_bench() {
    local folder=$1
    local options=$2
    shift 2
    mkdir -p "$folder"
    if ! iverilog -g2012 $options -o "$folder/latency.vvp" -s mfe_latency_tb tests/latency/mfe_latency_tb.v \
            tb/models/*.v "$@" > "$folder/build.log" 2>&1; then
        grep -v "sorry: ifnone" "$folder/build.log" | head -n 20
        echo "LATENCY FAIL: the bench does not build"
        return 1
    fi
    vvp -n "$folder/latency.vvp" ${LATENCY_ARGS:-} > "$folder/run.log" 2>&1
    # Figures of a bad input are not the design's.
    if [ "$mode" = bad ]; then
        sed 's/^FIGURE /bad input, not a figure: /' "$folder/run.log"
    else
        cat "$folder/run.log"
    fi
    grep -qx "LATENCY PASS" "$folder/run.log" && ! grep -q "LATENCY FAIL" "$folder/run.log"
}

case $mode in
    rtl)
        run_bench "$out" "" $(rtl_files "$root") "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"
        ;;
    netlist)
        netlist=${2:-}
        if [ -z "$netlist" ] || [ ! -s "$netlist" ]; then
            echo "LATENCY FAIL: netlist '$netlist' does not exist; run synthesis first or give NETLIST="
            exit 1
        fi
        models=$(tests/xcheck/cell_models.sh "$out/cells") || exit 1
        run_bench "$out" "-DNETLIST" "$netlist" $models
        ;;
    bad)
        # Both bad inputs must make the bench fail on its bounds.
        detected=0
        LATENCY_ARGS=$(cat tests/cases/latency/tight_bounds.args)
        echo "== RTL with $LATENCY_ARGS"
        if ! LATENCY_ARGS=$LATENCY_ARGS run_bench "$out/tight_bounds" "" $(rtl_files "$root") \
                "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
                && grep -Eq "fill latency [0-9]+ cycles exceeds the bound of 2" "$out/tight_bounds/run.log" \
                && grep -Eq "pair latency [0-9]+ cycles exceeds the bound of 2" "$out/tight_bounds/run.log"; then
            detected=$((detected + 1))
        fi
        echo "== RTL with tests/cases/latency/late_complete.patch"
        cp -r rtl "$out/rtl"
        if ! patch -s -d "$out" -p1 < tests/cases/latency/late_complete.patch; then
            echo "LATENCY FAIL: the patch does not apply to the current RTL"
        elif ! LATENCY_ARGS= run_bench "$out/late_complete" "" $(rtl_files "$out") \
                "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
                && grep -Eq "pair latency [0-9]+ cycles exceeds the bound of 8" "$out/late_complete/run.log"; then
            detected=$((detected + 1))
        fi
        if [ $detected = 2 ]; then
            echo "LATENCY BAD INPUTS DETECTED: both runs failed on their bounds"
            exit 0
        fi
        echo "LATENCY BAD INPUTS MISSED: $detected of 2 bad inputs made the check fail"
        exit 1
        ;;
    *)
        echo "usage: $0 rtl | netlist NETLIST | bad"
        exit 1
        ;;
esac
