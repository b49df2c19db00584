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

# Pictures and maps, which need the open tool's GUI
VIEW_CMD       = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash
