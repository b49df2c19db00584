#!/usr/bin/env bash
# ============================================================================
# mutant_proof.sh  --  sequential proof of one mutant by eqcheck
# ============================================================================
# usage: tools/mutant_proof.sh UNIT MUTANT WORK_FOLDER [EXTRA.v ...]
# Compares UNIT of the RTL (reference by gatesyn) with UNIT synthesized from a
# copy of the RTL holding MUTANT, at the unit's outputs only, from a reset on.
# EXTRA files (a proof wrapper) go into both sides. Exits as eqcheck does, and
# with 5 when a step before it fails, so that no setup fault reads as a
# difference.
set -uo pipefail

unit=$1
mutant=$2
work=$(realpath -m "$3")
shift 3
root=$(pwd)
extra=()
for file in "$@"; do
    extra+=("$(realpath "$file")")
done

cell_lib=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram=RM_IHPSG13_2P_256x32_c2_bm_bist
sram_lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib

stop() {
    echo "mutant_proof.sh: $1"
    exit 5
}

# The RTL is rtl/ unless MUTANT_RTL names a patched copy
rtl=$(realpath "${MUTANT_RTL:-$root/rtl}")

# eqcheck refuses paths through links and inputs in its own folder
rm -rf "$work"
mkdir -p "$work/in"
cd "$work"

# Both sides of the RTL
python3 "$root/checks/mutant_proofs/mutate.py" none "$rtl" rtl_golden > /dev/null \
    || stop "no copy of the RTL"
python3 "$root/checks/mutant_proofs/mutate.py" "$mutant" "$rtl" rtl_mutant \
    || stop "mutant $mutant not applied"

gatesyn ref --top "$unit" --lib "$cell_lib" --lib "$sram_lib" --blackbox "$sram" \
    --findings in/findings.txt -o in/golden.v rtl_golden/*.v "${extra[@]}" > ref.log 2>&1 \
    || stop "reference failed, see $work/ref.log"

# Registers keep their names and polarity so the search can pair them
gatesyn --top "$unit" --lib "$cell_lib" --lib "$sram_lib" --blackbox "$sram" \
    --same-polarity --threads 4 --stages in/stages \
    -o in/mutant.v rtl_mutant/*.v "${extra[@]}" > synth.log 2>&1 \
    || stop "synthesis of the mutant failed, see $work/synth.log"

# Mode reset with free registers compares outputs alone, from a reset on.
# Scan shift is held off because a clock gate's test pin clocks every
# register, which only the shift mode does.
cat > job.yaml <<JOB
input_paths:
  - ['in/golden.v', 'in/golden.v.boxes']
  - ['in/mutant.v', 'in/golden.v.boxes']
verilog_design1_top: '$unit'
verilog_design2_top: '$unit'
liberty_files: ['$cell_lib', '$sram_lib']
mode: reset
registers: free
reset: {rst_n: 0}
reset_cycles: 2
constants: {scan_en: 0}
coarse_cells: true
clock: ['clk']
hints: ['in/stages']
budget_wall_s: ${PROOF_WALL_S:-1800}
threads: 4
report_json: report.json
trace_vcd: difference.vcd
log_file: eq.log
JOB

status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -h "Verdict" run.log | tail -1
python3 -c 'import json, sys; print("why:", json.load(open(sys.argv[1])).get("why") or "-")' report.json || true
exit $status
