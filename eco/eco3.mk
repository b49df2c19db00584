# ============================================================================
# eco3.mk  --  ECO 3: the register port's resets, on release 2.2
# ============================================================================

# ECO 3 runs the ECO stage of eco.mk once more, with its own folder, all
# seven patches, its own edit and release 2.2's routed database as start.
# Each target here is the stage's target of the same name with these
# variables. ECO 3 takes no spare flop, so its equivalence proof names
# ECO 2's counter flops, and the spare check takes the spares of both. Its
# route keeps vias on Metal1 pins inside the pin: the default access to a
# buffer's input beside its output left a Metal1 spacing marker (run 048).
ECO3_DIR   := build/eco3
ECO3_SRC   := $(ECO3_DIR)/src
ECO3_RTL    = $(patsubst %,$(ECO3_SRC)/%,$(RTL_FILES))
ECO3_TAKEN := $(ECO3_DIR)/reports/taken_spares.rpt
ECO3_VARS   = ECO_DIR=$(ECO3_DIR) ECO_PATCHES="$(ECO3_PATCHES)" ECO_START_DIR=$(ECO_DIR) \
              ECO_START_MD5=88c04c59d1b5fef28a180b5427f5beb5 ECO_EDIT=eco/reset_handshake_edit.tcl \
              ECO_EDIT_CHECK= ECO_NET_PREFIX=eco3_ ECO_PIN_VIA_LAYER=Metal1 ECO_CONFIG=azdec_eco3 \
              ECO_FLOP_NAMES=$(ECO_DIR)/reports/eco_spares.rpt ECO_TAKEN=$(ECO3_TAKEN)
ECO3        = $(MAKE) --no-print-directory $(ECO3_VARS) ECO_IMAGE_AREA="200 0 560 600"

.PHONY: eco3-src eco3-route-all eco3-equiv eco3-equiv-synth eco3-checks-155mhz eco3-checks-175mhz \
        eco3-views eco3-timing-summary eco3-image eco3-power-corners eco3-saturation-bench-netlist \
        eco3-bench eco3-bench-175mhz eco3-saturation-bench eco3-bench-test eco3-saturation-bench-test \
        eco3-reset-bench eco3-reset-bench-test eco3-reset-bench-rates eco3-reset-port-check \
        eco3-reset-negative

# ----------------------------------------------------------------------------
# Patched copy and layout
# ----------------------------------------------------------------------------

eco3-src:
	$(ECO3) eco-src

# Release 2.2 first, then the edit on it, and the list of every taken spare
eco3-route-all:
	$(MAKE) --no-print-directory eco-route-all
	$(ECO3) eco-route-all
	{ cat $(ECO_DIR)/reports/eco_spares.rpt; tail -n +2 $(ECO3_DIR)/reports/eco_spares.rpt; } > $(ECO3_TAKEN)

# ----------------------------------------------------------------------------
# Checks on the layout, views, power and pictures
# ----------------------------------------------------------------------------

eco3-equiv eco3-equiv-synth eco3-checks-155mhz eco3-checks-175mhz eco3-views eco3-timing-summary \
eco3-image eco3-power-corners eco3-saturation-bench-netlist: eco3-%:
	$(ECO3) eco-$*

# ----------------------------------------------------------------------------
# Benches on the patched copy
# ----------------------------------------------------------------------------

eco3-bench eco3-bench-175mhz eco3-saturation-bench eco3-bench-test eco3-saturation-bench-test \
eco3-reset-bench eco3-reset-bench-test: eco3-%:
	$(ECO3) eco-$*

# The reset bench and the port check at the six pairs of clock rates, and
# their negative test, on the patched copy's register port and bench
ECO3_RESET = RESET_DIR=$(ECO3_DIR)_reset RESET_RTL="$(ECO3_RTL)" RESET_TB=$(ECO3_SRC)/tb/azdec_reset_tb.sv

eco3-reset-bench-rates: eco3-src
	$(MAKE) --no-print-directory reset-bench-rates $(ECO3_RESET)

eco3-reset-port-check: eco3-src
	$(MAKE) --no-print-directory reset-port-check $(ECO3_RESET)

eco3-reset-negative: eco3-src
	$(MAKE) --no-print-directory reset-bench-test $(ECO3_RESET)

# Releases 2.1 and 2.2 have the register port of the frozen RTL, in which
# each reset pin clears the other domain's end between that domain's clock
# edges, and both the reset bench and the port check must fail on it. The
# bench stops at its fifth error, which the core reset's cases reach first
# (reg_ack cleared between clk_reg edges); the core end's fault at
# rst_reg_n is planted in the patched copy by eco3-reset-negative.
.PHONY: reset-bench-frozen
reset-bench-frozen:
	@status=0; $(MAKE) --no-print-directory reset-bench RESET_DIR=build/reset_frozen \
	    > build/reset_frozen.log 2>&1 || status=$$?; \
	log=build/reset_frozen/bench/sim.log; error='reg_ack and reg_rdata changed from 1'; \
	if [ $$status -eq 0 ]; then echo "FAIL: the frozen register port passes the reset bench"; exit 1; fi; \
	grep -q "^ERROR.*$$error" $$log || { echo "FAIL: no error '$$error' in $$log"; exit 1; }; \
	grep '^ERROR' $$log | head -n 2; \
	echo "the reset bench fails on the frozen register port, $$(grep -c "^ERROR.*$$error" $$log) x '$$error'"; \
	if $(MAKE) --no-print-directory reset-port-check RESET_DIR=build/reset_frozen > build/reset_frozen_port.log 2>&1; then \
	    echo "FAIL: the frozen register port passes the port check"; exit 1; fi; \
	grep -m 2 '^ERROR' build/reset_frozen/port/sim_*.log | head -n 2; \
	echo "PASS: the reset bench and the port check fail on the frozen register port"
