#!/bin/sh
# the netlist uses three flavours of every cell, and the kit ships models of the RVT flavour only,
# so the L and SL models are renamed copies made at run time. The routed netlist also lists taps,
# fill and decap, which take the kit's empty modules
set -eu
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
out=$1
mkdir -p "$out"
rm -f "$out"/*.v
for file in "$kit"/asap7sc7p5t_*_RVT_TT_*.v "$kit"/empty.v; do
    name=$(basename "$file" .v)
    cp "$file" "$out/$name.v"
    for flavour in L SL; do
        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$file" > "$out/${name}_$flavour.v"
    done
done
ls "$out"/*.v > "$out/cells.f"
[ -s "$out/cells.f" ] || { echo "no cell models under $kit"; exit 1; }
