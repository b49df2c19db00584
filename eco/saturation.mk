# ============================================================================
# saturation.mk  --  saturation count bench of ECO 1
# ============================================================================

# The bench and the RTL come from the patched copy of eco-src
SATURATION_DIR     ?= $(ECO_DIR)/saturation
SATURATION_SEED    ?= 1
SATURATION_SRC     ?= $(ECO_SRC)
SATURATION_RTL      = $(sort $(wildcard $(SATURATION_SRC)/rtl/*.v))
SATURATION_TB       = $(SATURATION_SRC)/tb/azdec_saturation_tb.sv
SATURATION_NETLIST ?= $(ECO_DIR)/6_final.v

# Cell, SRAM and clock gate models of the kit, as the reset bench takes them
SATURATION_MODELS   = $(RESET_MODELS)
SATURATION_SIM      = $(subst {top},azdec_saturation_tb,$(SIM_CMD)) \
                      $(subst {module},azdec,$(subst {seed},$(SATURATION_SEED),$(SIM_RANDOM))) \
                      +seed=$(SATURATION_SEED)

.PHONY: eco-saturation-bench eco-saturation-bench-netlist eco-saturation-bench-test

# ----------------------------------------------------------------------------
# One run
# ----------------------------------------------------------------------------

# A shell command that runs the bench in folder $(1) on the sources $(2),
# prints its summary and verdict, and fails unless the bench passed
define saturation_run
rm -rf $(1) && mkdir -p $(1) && \
printf '%s\n' $(abspath $(SATURATION_MODELS) $(2) $(SATURATION_TB)) > $(1)/files.f && \
( cd $(1) && start=$$(date +%s); \
  $(subst {files},files.f,$(SATURATION_SIM)) > sim.log 2>&1; status=$$?; \
  grep -E '^(ERROR|saturation bench|BENCH)' sim.log | head -n 12; \
  echo "saturation bench: simulator exit $$status after $$(( $$(date +%s) - start )) s, log $(1)/sim.log"; \
  test $$status -eq 0 && grep -q '^BENCH PASS' sim.log )
endef

# ----------------------------------------------------------------------------
# Patched RTL and a netlist
# ----------------------------------------------------------------------------

eco-saturation-bench: $(SATURATION_SRC)/design.json
	@$(call saturation_run,$(SATURATION_DIR)/rtl,$(SATURATION_RTL))

eco-saturation-bench-netlist: $(SATURATION_SRC)/design.json
	@test -f $(SATURATION_NETLIST) || { echo "saturation bench: no netlist $(SATURATION_NETLIST)"; exit 1; }
	@$(call saturation_run,$(SATURATION_DIR)/netlist,$(SATURATION_NETLIST))

# ----------------------------------------------------------------------------
# Negative tests
# ----------------------------------------------------------------------------

# A shell command that puts the sed edit $(2) into a copy of the patched
# RTL in folder $(1) and runs the bench on it, which must fail with a line
# that matches $(3); $(4) names the fault
define saturation_fault
rm -rf $(1) && mkdir -p $(1)/rtl && cp $(SATURATION_RTL) $(1)/rtl/ && \
sed -i "$(2)" $(1)/rtl/azdec_regs.v && \
if cmp -s $(SATURATION_SRC)/rtl/azdec_regs.v $(1)/rtl/azdec_regs.v; then \
    echo "FAIL: saturation bench test: $(4) could not be put into azdec_regs.v"; exit 1; \
fi && \
if $(call saturation_run,$(1)/run,$(addprefix $(1)/rtl/,$(notdir $(SATURATION_RTL)))); then \
    echo "FAIL: saturation bench test: $(4) passes"; exit 1; \
elif grep -q '$(3)' $(1)/run/sim.log; then \
    echo "PASS: saturation bench test: $(4) fails"; \
else \
    echo "FAIL: saturation bench test: $(4) fails, but not as expected"; exit 1; \
fi
endef

# A count that wraps past 0xFFFF must fail at the limit, and a full count
# compared with 0xF7FF, the sign-off mutant that the twelve runs cannot
# reach, below it
eco-saturation-bench-test: $(SATURATION_SRC)/design.json
	@$(call saturation_fault,$(SATURATION_DIR)/wrap,s/saturated_transfer \&\& !sat_count_full/saturated_transfer/,^ERROR.*SAT_COUNT.*expected 0x0000ffff,a count that wraps)
	@$(call saturation_fault,$(SATURATION_DIR)/early,s/(sat_count == 16'hffff)/(sat_count == 16'hf7ff)/,^ERROR.*SAT_COUNT below the limit,a count that stops at 0xF7FF)

# ----------------------------------------------------------------------------
# The new cases without the change
# ----------------------------------------------------------------------------

# Every run of the patched copy's bench on the frozen RTL: each run that
# carries new cases must fail on SAT_COUNT, SATURATED or the ID of version
# 2, and the saturation bench must fail on SAT_COUNT. Its negative test
# gives the bench check the patched RTL, on which it must fail.
UNCHANGED_DIR  ?= $(ECO_DIR)/unchanged
UNCHANGED_ARGS  = --sim "$(SIM_CMD)" --models $(RESET_MODELS) --src $(ECO_SRC)

.PHONY: eco-bench-unchanged eco-bench-unchanged-test

eco-bench-unchanged: $(SATURATION_SRC)/design.json
	$(PYTHON) checks/eco_unchanged.py $(UNCHANGED_ARGS) --rtl rtl --work $(UNCHANGED_DIR)/frozen
	@if $(call saturation_run,$(UNCHANGED_DIR)/saturation,$(RTL_FILES)); then \
	    echo "FAIL: ECO bench without the change: the saturation bench passes on the frozen RTL"; exit 1; \
	elif grep -q '^ERROR.*SAT_COUNT' $(UNCHANGED_DIR)/saturation/sim.log; then \
	    echo "PASS: ECO bench without the change: the saturation bench fails on SAT_COUNT"; \
	else \
	    echo "FAIL: ECO bench without the change: the saturation bench fails, but not on SAT_COUNT"; exit 1; \
	fi

eco-bench-unchanged-test: $(SATURATION_SRC)/design.json
	@if $(PYTHON) checks/eco_unchanged.py $(UNCHANGED_ARGS) --rtl $(ECO_SRC)/rtl \
	        --work $(UNCHANGED_DIR)/patched > $(UNCHANGED_DIR).test.log 2>&1; then \
	    cat $(UNCHANGED_DIR).test.log; \
	    echo "FAIL: ECO bench without the change: self-test: the patched RTL passed the check"; exit 1; \
	elif grep -q 'no error on a new item' $(UNCHANGED_DIR).test.log; then \
	    cat $(UNCHANGED_DIR).test.log; \
	    echo "PASS: ECO bench without the change: self-test: the patched RTL fails the check"; \
	else \
	    cat $(UNCHANGED_DIR).test.log; \
	    echo "FAIL: ECO bench without the change: self-test: failed, but not as expected"; exit 1; \
	fi
