# ============================================================================
# eco.mk  --  ECO 1 on the routed database of release 1.0
# ============================================================================

ECO_DIR      ?= build/eco
ECO_SRC      := $(ECO_DIR)/src
ECO_PATCHES  := $(sort $(wildcard eco/*.patch))
ECO_COPIED   := design.json $(RTL_FILES) $(wildcard tb/*) $(wildcard tests/*.py) \
                $(wildcard tests/cases/*) $(wildcard model/*.py)

.PHONY: eco eco-src eco-synth eco-route eco-gds eco-equiv eco-equiv-synth eco-checks eco-reset-bench

# ----------------------------------------------------------------------------
# Patched copy of the frozen sources
# ----------------------------------------------------------------------------

# The frozen RTL, model, cases and benches are copied, the patches are
# applied in the order of their numbers, and the cases are written again by
# the patched generator. The copy's design file names the copy.
$(ECO_DIR)/stamps/src: FORCE
	$(call stamp,$@,$(ECO_COPIED) $(ECO_PATCHES) scripts/eco_design.py)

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
	python3 scripts/eco_design.py $(ECO_SRC)/design.json $(ECO_SRC)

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

# The released read-data mux is kept as a net in the patched RTL, and bit i
# of it equals the start net on rdata_q[i]'s D pin.
ECO_KEPT := u_regs.rdata_released=u_regs.rdata_q

$(ECO_DIR)/patch.tcl: $(ECO_NETLIST) $(FLOW_DIR)/6_final.v flow/eco_patch.py eco/eco.mk
	python3 flow/eco_patch.py $(ECO_NETLIST) $(FLOW_DIR)/6_final.v --lef $(CELL_LEF) $(SRAM_LEF) \
	    --kept $(ECO_KEPT) --tcl $@ > $(ECO_DIR)/logs/eco_patch.log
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

# The project's own checks, the drop estimate and the saturation bench on
# the ECO's routed layout. The floorplan targets read release 1.0's placed
# layout, which the ECO keeps, and the drop takes the power of the ECO's
# sign-off run. The saturation bench runs here on the RTL; on the netlist it
# takes over an hour and runs on its own (eco-saturation-bench-netlist).
eco-checks: $(ECO_DIR)/6_final.v
	status=0; \
	$(MAKE) -k checks CHECK_DIR=build/eco_checks CHECK_DEF=$(ECO_DIR)/6_final.def \
	    CHECK_NETLIST=$(ECO_DIR)/6_final.v \
	    CHECK_SPEF="--spef-slow $(ECO_DIR)/6_final_slow.spef --spef-fast $(ECO_DIR)/6_final_fast.spef" \
	    XPROP_ARGS="--design $(ECO_SRC)/design.json --id 415A4402 --work build/eco_checks/xprop" || status=1; \
	$(MAKE) -k ir-estimate IR_DIR=build/eco_ir IR_DEF=$(ECO_DIR)/6_final.def IR_ODB=$(ECO_DIR)/6_final.odb \
	    IR_POWER=build/signoff/azdec_eco1/power/instances.tsv || status=1; \
	$(MAKE) eco-saturation-bench eco-saturation-bench-test || status=1; \
	exit $$status

include eco/saturation.mk

# The reset bench on the patched copy at 155/50 MHz
eco-reset-bench: $(ECO_SRC)/design.json
	@mkdir -p build/eco_reset
	printf '%s\n' $(RESET_MODELS) $(abspath $(ECO_RTL) $(ECO_SRC)/tb/azdec_reset_tb.sv) > build/eco_reset/files.f
	cd build/eco_reset && $(subst {files},files.f,$(RESET_SIM)) > sim.log 2>&1; status=$$?; \
	    grep -E '^(cases|ERROR|RESET BENCH)' sim.log; test $$status -eq 0 && grep -q '^RESET BENCH PASS' sim.log
