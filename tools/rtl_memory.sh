#!/usr/bin/env bash
# ============================================================================
# rtl_memory.sh  --  peak memory of reading the RTL, module by module
# ============================================================================
# usage: tools/rtl_memory.sh RTL_FOLDER WORK_FOLDER [MODULE..]
# For each module as top: Yosys elaboration (read_slang, hierarchy, proc),
# Yosys bit-blasting (flatten, memory_map, techmap, aigmap) as a bit-level
# proof sees the design, and gatesyn's reference writer. Prints one TSV line
# per module and step: module, step, peak MB, seconds, cells.
set -euo pipefail

rtl=$(realpath "$1")
work=$(realpath -m "$2")
shift 2
sram=RM_IHPSG13_2P_256x32_c2_bm_bist
sram_lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
cell_lib=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export TMPDIR=/tmp

mkdir -p "$work"
cd "$work"
files=$(ls "$rtl"/*.v | tr "\n" " ")
modules=${*:-$(sed -n 's/^module \([a-z0-9_]*\).*/\1/p' $files)}

measure() {
    local name=$1; shift
    /usr/bin/time -f "%M %e" -o "$name.time" "$@" > "$name.log" 2>&1 || { echo "failed: $name" >&2; return 1; }
    read -r kb seconds < "$name.time"
    echo "$((kb / 1024)) $seconds"
}

printf "module\tstep\tpeak_mb\tseconds\tcells\n"
for module in $modules; do
    common="read_liberty -lib $cell_lib; read_liberty -lib $sram_lib; read_slang --top $module $files; hierarchy -top $module; proc"
    set -- $(measure "$module.elab" yosys -p "$common; stat")
    printf "%s\telaborate\t%s\t%s\t%s\n" "$module" "$1" "$2" \
        "$(grep -E '^ +[0-9]+ cells$' "$module.elab.log" | tail -1 | awk '{print $1}')"
    set -- $(measure "$module.aig" yosys -p "$common; flatten; opt_clean; memory; memory_map; opt; techmap; opt; aigmap; stat")
    printf "%s\tbit-blast\t%s\t%s\t%s\n" "$module" "$1" "$2" \
        "$(grep -E '^ +[0-9]+ cells$' "$module.aig.log" | tail -1 | awk '{print $1}')"
    set -- $(measure "$module.ref" gatesyn ref --top "$module" --lib "$cell_lib" --lib "$sram_lib" \
        --blackbox "$sram" -o "$module.ref.v" $files)
    printf "%s\treference\t%s\t%s\t-\n" "$module" "$1" "$2"
done
