# ============================================================================
# tools.mk  --  tool commands and options of the flow
# ============================================================================

SYNTH_THREADS ?= 8
PNR_THREADS   ?= 8

# Synthesis
SYNTH_TOOL    := gatesyn
SYNTH_SCRIPT  := tools/synth.tcl
SYNTH_CMD      = $(SYNTH_TOOL) $(SYNTH_SCRIPT)

# Place and route, which takes OpenROAD's commands
PNR_TOOL      := laypnr
PNR_CMD        = $(PNR_TOOL) -exit -threads $(PNR_THREADS)

# Steps of the layout flow that only this router has
export PNR_HOOKS := tools/pnr_hooks.tcl

# Pictures and maps, which need the open tool's GUI, and the hand-off
# views' parasitics, which use the same extractor as the sign-off
VIEW_CMD       = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash
GUI_CMD        = QT_QPA_PLATFORM=offscreen openroad -gui -no_splash

# Project checks. In SIM_CMD, {files} is a source list and {top} the bench.
# Specify blocks are off for RTL and netlist alike, because the SRAM model's
# hold checks fail on every access in a zero-delay run.
SIM_TOOL      := poppy
SIM_CMD        = $(SIM_TOOL) sim --threads 4 -nospecify -f {files} --top {top}
# Random two-state start of {module} from {seed}, appended to SIM_CMD
SIM_RANDOM     = --two-state=random:{seed} --two-state-module {module}
CHECK_PNR_CMD  = $(PNR_TOOL) -exit -threads 4

# Equivalence of a layout netlist with the RTL, and of two netlists
EQUIV_CMD      = tools/equiv.sh
NETLIST_EQUIV_CMD = tools/equiv_netlists.sh

# Proof of one mutant at its unit's outputs
MUTANT_PROOF_CMD  = tools/mutant_proof.sh
