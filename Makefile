# ============================================================================
# Makefile  --  azdec implementation flow
# ============================================================================

FLOW_DIR  ?= build/flow
RTL_FILES ?= $(sort $(wildcard rtl/*.v))

# Technology and cell views are the router's platform copies, which the
# sign-off reads too. The SRAM views come from the kit.
PLATFORM  := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT       := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM      := RM_IHPSG13_2P_256x32_c2_bm_bist

export FLOW_DIR RTL_FILES
export TOP             := azdec
export TECH_LEF        := $(PLATFORM)/lef/sg13g2_tech.lef
export CELL_LEF        := $(PLATFORM)/lef/sg13g2_stdcell.lef
export SRAM_LEF        := $(KIT)/sg13g2_sram/lef/$(SRAM).lef
export SLOW_CELL_LIB   := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export SLOW_SRAM_LIB   := $(KIT)/sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib
export RC_SCRIPT       := $(PLATFORM)/setRC.tcl
export SYNTH_SDC       := constraints/azdec_func.sdc
export SIGNOFF_SDC_DIR := /opt/signoff
export SYNTH_NETLIST   := $(FLOW_DIR)/synth/azdec.v
export NETLIST         := $(SYNTH_NETLIST)

include tools/tools.mk
export SYNTH_THREADS

.PHONY: all synth floorplan scan pdn place report images check check-floorplan-test clean FORCE
.DELETE_ON_ERROR:

all: report check images

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp is rewritten only when the content of its inputs changes, so a
# stage reruns after a real edit and not after a touch or a fresh checkout.
define stamp
	@mkdir -p $(dir $(1))
	@cat $(2) | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

$(FLOW_DIR)/stamps/synth: FORCE
	$(call stamp,$@,$(RTL_FILES) $(SYNTH_SDC) $(SYNTH_SCRIPT) tools/tools.mk)
$(FLOW_DIR)/stamps/floorplan: $(SYNTH_NETLIST) FORCE
	$(call stamp,$@,$(SYNTH_NETLIST) flow/floorplan.tcl flow/settings.tcl $(SYNTH_SDC))
$(FLOW_DIR)/stamps/scan: $(FLOW_DIR)/1_floorplan.odb FORCE
	$(call stamp,$@,$(FLOW_DIR)/1_floorplan.odb flow/scan.tcl flow/settings.tcl)
$(FLOW_DIR)/stamps/pdn: $(FLOW_DIR)/2_scan.odb FORCE
	$(call stamp,$@,$(FLOW_DIR)/2_scan.odb flow/pdn.tcl flow/settings.tcl)
$(FLOW_DIR)/stamps/place: $(FLOW_DIR)/3_pdn.odb FORCE
	$(call stamp,$@,$(FLOW_DIR)/3_pdn.odb flow/place.tcl flow/settings.tcl constraints/azdec_func.sdc)
$(FLOW_DIR)/stamps/report: $(FLOW_DIR)/4_place.odb FORCE
	$(call stamp,$@,$(FLOW_DIR)/4_place.odb flow/report.tcl flow/settings.tcl constraints/azdec_func.sdc)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(SYNTH_NETLIST)
$(SYNTH_NETLIST): $(FLOW_DIR)/stamps/synth
	@mkdir -p $(dir $@) $(FLOW_DIR)/logs
	$(SYNTH_CMD) > $(FLOW_DIR)/logs/synth.log 2>&1
	python3 flow/unit_report.py $@ $(CELL_LEF) $(SRAM_LEF) > $(FLOW_DIR)/synth/units.rpt

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

floorplan: $(FLOW_DIR)/1_floorplan.odb
$(FLOW_DIR)/1_floorplan.odb: $(FLOW_DIR)/stamps/floorplan
	@mkdir -p $(FLOW_DIR)/logs
	$(PNR_CMD) flow/floorplan.tcl > $(FLOW_DIR)/logs/1_floorplan.log 2>&1

scan: $(FLOW_DIR)/2_scan.odb
$(FLOW_DIR)/2_scan.odb: $(FLOW_DIR)/stamps/scan
	$(PNR_CMD) flow/scan.tcl > $(FLOW_DIR)/logs/2_scan.log 2>&1

pdn: $(FLOW_DIR)/3_pdn.odb
$(FLOW_DIR)/3_pdn.odb: $(FLOW_DIR)/stamps/pdn
	$(PNR_CMD) flow/pdn.tcl > $(FLOW_DIR)/logs/3_pdn.log 2>&1

place: $(FLOW_DIR)/4_place.odb
$(FLOW_DIR)/4_place.odb: $(FLOW_DIR)/stamps/place
	$(PNR_CMD) flow/place.tcl > $(FLOW_DIR)/logs/4_place.log 2>&1

report: $(FLOW_DIR)/reports/timing.rpt
$(FLOW_DIR)/reports/timing.rpt: $(FLOW_DIR)/stamps/report
	@mkdir -p $(FLOW_DIR)/reports
	$(PNR_CMD) flow/report.tcl > $(FLOW_DIR)/logs/5_report.log 2>&1

# ----------------------------------------------------------------------------
# Pictures and checks
# ----------------------------------------------------------------------------

images: $(FLOW_DIR)/reports/layout.png
$(FLOW_DIR)/reports/layout.png: $(FLOW_DIR)/4_place.odb flow/images.tcl
	@mkdir -p $(FLOW_DIR)/reports
	$(VIEW_CMD) flow/images.tcl > $(FLOW_DIR)/logs/images.log 2>&1

check: $(FLOW_DIR)/4_place.def
	python3 flow/check_floorplan.py $(FLOW_DIR)/4_place.def

# A DEF with one macro turned must fail the check
check-floorplan-test: $(FLOW_DIR)/4_place.def
	python3 flow/check_floorplan.py --self-test $(FLOW_DIR)/4_place.def

$(FLOW_DIR)/4_place.def: $(FLOW_DIR)/4_place.odb

clean:
	rm -rf $(FLOW_DIR)

FORCE:
