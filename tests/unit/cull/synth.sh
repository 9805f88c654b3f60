#!/bin/sh
set -e
cd "$(dirname "$0")/../../.."
top=$1
shift
out=build/unit/cull/synth
lib=build/unit/cull/lib
mkdir -p "$out" "$lib"

for group in AO OA SIMPLE INVBUF; do
    for vt in LVT RVT; do
        for packed in "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz; do
            name=$(basename "$packed" .gz)
            [ -f "$lib/$name" ] || gunzip -c "$packed" > "$lib/$name"
        done
    done
done
for vt in LVT RVT; do
    cp -n "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib "$lib/"
done

liberty=""
for file in "$lib"/*.lib; do
    liberty="$liberty -liberty $file"
done
dont_use="-dont_use DFFHQx4_ASAP7_75t_* -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG*"

printf 'set_driving_cell BUFx2_ASAP7_75t_R\nset_load 3.898\n' > "$out/abc.constr"

yosys -q -l "$out/$top.log" -p "
read_liberty -lib $lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_verilog $*
synth -top $top -flatten
autoname
dfflibmap $liberty $dont_use
abc -script $FLOW_HOME/scripts/abc_speed.script -constr $out/abc.constr -D ${ABC_DELAY_PS:-941} $liberty $dont_use
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
opt_clean -purge
tee -o $out/$top.stat stat $liberty
write_verilog -noattr $out/$top.v
"
grep -E "cells|Chip area" "$out/$top.stat" | head -3
