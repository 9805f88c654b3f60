#!/bin/bash
set -eu

directory=$1
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$directory"

# The kit ships behavioural models for RVT alone. LVT and SLVT cells have the same functions, so a
# missing flavour gets a run-time copy of the RVT models under its own cell names.
for model in "$cells"/asap7sc7p5t_*_RVT_TT_*.v; do
    echo "$model"
    for flavour in LVT:L SLVT:SL; do
        name=${flavour%%:*}
        suffix=${flavour##*:}
        kit_model=$(ls "$cells"/$(basename "$model" | sed "s/_RVT_TT_.*/_${name}_TT_/")*.v 2>/dev/null | head -n 1 || true)
        if [ -n "$kit_model" ]; then
            echo "$kit_model"
        else
            copy=$directory/$(basename "$model" | sed "s/_RVT_/_${name}_/")
            sed "s/_ASAP7_75t_R\b/_ASAP7_75t_${suffix}/g" "$model" > "$copy"
            echo "$copy"
        fi
    done
done
