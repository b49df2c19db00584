#!/usr/bin/env bash
# ============================================================================
# equiv_netlists.sh  --  equivalence of two layout netlists by eqcheck
# ============================================================================
# usage: tools/equiv_netlists.sh GOLDEN.v CANDIDATE.v WORK_FOLDER
# Registers are paired one to one, and the SRAM is compared at its pins.
set -euo pipefail

golden=$(realpath "$1")
candidate=$(realpath "$2")
work=$(realpath -m "$3")
cell_lib=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram=RM_IHPSG13_2P_256x32_c2_bm_bist
sram_lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib

# eqcheck refuses paths through links and inputs in its own folder
rm -rf "$work"
mkdir -p "$work/in"
cd "$work"
cp "$golden" in/golden.v
cp "$candidate" in/candidate.v

status=0
eqcheck in/golden.v in/candidate.v --top azdec --lib "$cell_lib" --lib "$sram_lib" \
    --paired --clock clk_core --clock clk_reg --threads 4 --wall 1500 \
    --report report.json --log eq.log > run.log 2>&1 || status=$?
{ grep -h "Verdict" eq.log 2>/dev/null || echo "no verdict, see $work/run.log"; } | tail -1 | sed "s/.*Verdict: //"
exit $status
