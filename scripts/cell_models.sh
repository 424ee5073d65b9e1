#!/bin/sh
# the netlist uses three flavours of every cell, and the kit ships models of the RVT flavour only,
# so the L and SL models are renamed copies made at run time. The routed netlist also lists taps,
# fill and decap, which take the kit's empty modules
set -eu
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
out=$1
style=${2:-plain}

# annotated copies count in picoseconds, the unit of the SDF, and keep one path for each pin pair.
# The simulator skips the SDF's conditional delays, so every conditional path of a pin pair would
# take the same value, and the conditions alone cost millions of gates in memory
models() {
    if [ "$style" = annotated ]; then
        sed "s#^\`timescale .*#\`timescale 1ps/1ps#" "$1" | awk '
            /^[ \t]*specify/ { split("", seen) }
            /^[ \t]*if \(/ { next }
            { sub(/ifnone /, "") }
            /=>.*= 0;/ {
                key = $0
                gsub(/[ \t]/, "", key)
                if (key in seen) next
                seen[key] = 1
            }
            { print }'
    else
        cat "$1"
    fi
}

mkdir -p "$out"
rm -f "$out"/*.v
for file in "$kit"/asap7sc7p5t_*_RVT_TT_*.v "$kit"/empty.v; do
    name=$(basename "$file" .v)
    models "$file" > "$out/$name.v"
    for flavour in L SL; do
        models "$file" | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" > "$out/${name}_$flavour.v"
    done
done
ls "$out"/*.v > "$out/cells.f"
[ -s "$out/cells.f" ] || { echo "no cell models under $kit"; exit 1; }
