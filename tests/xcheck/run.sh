#!/bin/bash
set -u

mode=${1:-rtl}
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${BUILD_DIR:-$root/build/checks}/xcheck/$mode
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
rm -rf "$out"
mkdir -p "$out"
cd "$root"

rtl_files() {
    python3 -c "import json; print(' '.join('$1/' + f for f in json.load(open('design.json'))['files']))"
}

# SOURCES
case $mode in
    rtl)
        sources="$(rtl_files "$root") $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"
        ;;
    netlist)
        netlist=${2:-}
        if [ -z "$netlist" ] || [ ! -s "$netlist" ]; then
            echo "XCHECK FAIL: netlist '$netlist' does not exist; run synthesis first or give NETLIST="
            exit 1
        fi
        sources="$netlist $(tests/xcheck/cell_models.sh "$out/cells")" || exit 1
        ;;
    bad)
        cp -r rtl "$out/rtl"
        if ! patch -s -d "$out" -p1 < tests/cases/xcheck/tri_valid_no_reset.patch; then
            echo "XCHECK FAIL: the patch does not apply to the current RTL"
            exit 1
        fi
        sources="$(rtl_files "$out") $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"
        ;;
    *)
        echo "usage: $0 rtl | netlist NETLIST | bad"
        exit 1
        ;;
esac

# BUILD AND RUN
if ! iverilog -g2012 -o "$out/xcheck.vvp" -s mfe_xcheck_tb tests/xcheck/mfe_xcheck_tb.v tb/models/*.v $sources \
        > "$out/build.log" 2>&1; then
    grep -v "sorry: ifnone" "$out/build.log" | head -n 20
    echo "XCHECK FAIL: the bench does not build"
    exit 1
fi
vvp -n "$out/xcheck.vvp" > "$out/run.log" 2>&1
cat "$out/run.log"
passed=0
grep -qx "XCHECK PASS" "$out/run.log" && ! grep -q "XCHECK FAIL" "$out/run.log" && passed=1

# The bad input passes only when the bench sees the register that lost its reset as unknown.
if [ "$mode" = bad ]; then
    if [ $passed = 0 ] && grep -q "tri_valid has X or Z bits" "$out/run.log"; then
        echo "XCHECK BAD INPUT DETECTED: tri_valid is unknown after reset with the patch applied"
        exit 0
    fi
    echo "XCHECK BAD INPUT MISSED: the check did not fail on tests/cases/xcheck/tri_valid_no_reset.patch"
    exit 1
fi
[ $passed = 1 ]
