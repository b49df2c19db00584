# ============================================================================
# eco.mk  --  the ECO stage: patches on the routed database
# ============================================================================

ECO_DIR      ?= build/eco
ECO_SRC      := $(ECO_DIR)/src
ECO_PATCHES  := $(sort $(wildcard eco/*.patch))
ECO_COPIED   := design.json $(RTL_FILES) $(wildcard tb/*) $(wildcard tests/*.py) \
                $(wildcard tests/cases/*) $(wildcard model/*.py)

.PHONY: eco eco-src eco-synth eco-route eco-gds eco-equiv eco-equiv-synth

# An ECO is a set of numbered patches in eco/ on the RTL, model, cases and
# benches of the routed release. ECO 1 (output saturation count) was made
# this way on release 1.0 and is now part of the RTL; releases 1.0 and 1.1
# build from commit 0909fce. The stage stays for the next ECO, which also
# names its kept nets in ECO_KEPT.
ECO_KEPT     ?=

ifeq ($(ECO_PATCHES),)

eco eco-src eco-synth eco-route eco-gds eco-equiv eco-equiv-synth:
	@echo "eco: eco/ holds no patch, so there is no ECO to make"; exit 1

else

# ----------------------------------------------------------------------------
# Patched copy of the frozen sources
# ----------------------------------------------------------------------------

# The frozen RTL, model, cases and benches are copied, the patches are
# applied in the order of their numbers, and the cases are written again by
# the patched generator.
$(ECO_DIR)/stamps/src: FORCE
	$(call stamp,$@,$(ECO_COPIED) $(ECO_PATCHES))

eco-src: $(ECO_SRC)/design.json
$(ECO_SRC)/design.json: $(ECO_DIR)/stamps/src
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp --parents $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	    patch -s -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	rm -rf $(ECO_SRC)/tests/cases
	cd $(ECO_SRC) && python3 tests/gen_cases.py --out tests/cases > ../cases.log

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------

ECO_RTL      := $(patsubst %,$(ECO_SRC)/%,$(RTL_FILES))
ECO_NETLIST  := $(ECO_DIR)/synth/azdec.v

$(ECO_DIR)/stamps/synth: $(ECO_SRC)/design.json FORCE
	$(call stamp,$@,$(ECO_RTL) $(SYNTH_SDC) $(SYNTH_SCRIPT) tools/tools.mk)

eco-synth: $(ECO_NETLIST)
$(ECO_NETLIST): $(ECO_DIR)/stamps/synth
	@mkdir -p $(dir $@) $(ECO_DIR)/logs
	RTL_FILES="$(ECO_RTL)" SYNTH_NETLIST=$@ $(SYNTH_CMD) > $(ECO_DIR)/logs/synth.log 2>&1

# ----------------------------------------------------------------------------
# ECO stage
# ----------------------------------------------------------------------------

$(ECO_DIR)/patch.tcl: $(ECO_NETLIST) $(FLOW_DIR)/6_final.v flow/eco_patch.py eco/eco.mk
	python3 flow/eco_patch.py $(ECO_NETLIST) $(FLOW_DIR)/6_final.v --lef $(CELL_LEF) $(SRAM_LEF) \
	    $(addprefix --kept ,$(ECO_KEPT)) --tcl $@ > $(ECO_DIR)/logs/eco_patch.log
	cat $(ECO_DIR)/logs/eco_patch.log

$(ECO_DIR)/stamps/eco: $(ECO_DIR)/patch.tcl $(FLOW_DIR)/6_final.odb FORCE
	$(call stamp,$@,$(ECO_DIR)/patch.tcl $(FLOW_DIR)/6_final.odb flow/eco.tcl $(SCENE_FILES))

eco-route: $(ECO_DIR)/6_final.odb
$(ECO_DIR)/6_final.odb: $(ECO_DIR)/stamps/eco
	ECO_START=$(FLOW_DIR) ECO_DIR=$(ECO_DIR) $(PNR_CMD) flow/eco.tcl > $(ECO_DIR)/logs/eco.log 2>&1

$(ECO_DIR)/6_final.def $(ECO_DIR)/6_final.v: $(ECO_DIR)/6_final.odb

# ----------------------------------------------------------------------------
# GDS, equivalence and the project's checks on the ECO's layout
# ----------------------------------------------------------------------------

eco-gds: $(ECO_DIR)/azdec.gds
$(ECO_DIR)/stamps/gds: $(ECO_DIR)/6_final.def FORCE
	$(call stamp,$@,$(ECO_DIR)/6_final.def flow/gds.py)
$(ECO_DIR)/azdec.gds: $(ECO_DIR)/stamps/gds
	$(PYTHON) flow/gds.py $(ECO_DIR)/6_final.def $@ --lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) \
	    --cells $(CELL_GDS) $(SRAM_GDS) --map $(LAYER_MAP) > $(ECO_DIR)/logs/7_gds.log 2>&1

eco: eco-gds

# The ECO's netlist against the patched RTL, and the synthesized patched
# netlist against it too
eco-equiv: $(ECO_DIR)/6_final.v
	$(EQUIV_CMD) $(ECO_DIR)/6_final.v build/eco_equiv/layout $(ECO_SRC)/rtl

eco-equiv-synth: $(ECO_NETLIST)
	$(EQUIV_CMD) $(ECO_NETLIST) build/eco_equiv/synth $(ECO_SRC)/rtl

endif
