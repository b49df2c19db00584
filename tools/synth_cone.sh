#!/usr/bin/env bash
# ============================================================================
# synth_cone.sh  --  an ECO cone mapped onto spare masters by gatesyn
# ============================================================================
# usage: tools/synth_cone.sh CONE.v TOP CONE.sdc OUT.v MASTER...
# Every cell of the slow library but the named masters is barred, so the
# cone can be built from free spares alone. The SDC gives the inputs'
# arrivals, so that a late input enters near the outputs.
set -euo pipefail

cone=$1
top=$2
sdc=$3
out=$4
shift 4
cell_lib=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

barred=()
for cell in $(sed -n 's/^\s*cell\s*(\s*"\?\(sg13g2_[A-Za-z0-9_]*\)"\?\s*).*/\1/p' "$cell_lib" | sort -u); do
    keep=0
    for master in "$@"; do
        [ "$cell" = "$master" ] && keep=1
    done
    [ $keep = 1 ] || barred+=(--dont-use "$cell")
done

gatesyn --top "$top" --lib "$cell_lib" "${barred[@]}" --sdc "$sdc" --same-polarity -o "$out" "$cone"
