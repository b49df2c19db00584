#!/usr/bin/env bash
# ============================================================================
# equiv.sh  --  equivalence of a layout netlist with the RTL by eqcheck
# ============================================================================
# usage: tools/equiv.sh NETLIST.v WORK_FOLDER [RTL_FOLDER]
# The RTL (rtl/ unless named) is written as a reference by gatesyn with the
# SRAM as a box, the scan outputs leave both sides (the RTL ties them low) and
# scan is held off.
set -euo pipefail

netlist=$(realpath "$1")
work=$(realpath -m "$2")
root=$(pwd)
rtl=$(realpath "${3:-rtl}")
cell_lib=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram=RM_IHPSG13_2P_256x32_c2_bm_bist
sram_lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib

# eqcheck refuses paths through links and inputs in its own folder
rm -rf "$work"
mkdir -p "$work/in"
cd "$work"

gatesyn ref --top azdec --lib "$cell_lib" --lib "$sram_lib" --blackbox "$sram" \
    --remove-port scan_out --findings in/findings.txt -o in/ref.v "$rtl"/*.v > ref.log 2>&1
python3 "$root/checks/strip_ports.py" "$netlist" in/net.v scan_out

cat > job.yaml <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'azdec'
verilog_design2_top: 'azdec'
liberty_files: ['$cell_lib', '$sram_lib']
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk_core', 'clk_reg']
control_rule: off
constants: {scan_en: 0, scan_mode: 0}
budget_wall_s: 1500
threads: 8
report_json: report.json
log_file: eq.log
JOB

status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -h "Verdict" run.log | tail -1
exit $status
