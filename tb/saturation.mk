# ============================================================================
# saturation.mk  --  saturation count bench
# ============================================================================

# The hold of SAT_COUNT at 0xFFFF takes 264,338 input beats, too many for
# the sign-off's bench runs. The bench runs on the RTL in CI and, because
# it takes about an hour on a netlist, on the final netlist once at a
# release (signoff-release).
SATURATION_DIR     ?= build/saturation
SATURATION_SEED    ?= 1
SATURATION_RTL      = $(RTL_FILES)
SATURATION_TB       = tb/azdec_saturation_tb.sv
SATURATION_NETLIST ?= $(FLOW_DIR)/6_final.v

# Cell, SRAM and clock gate models of the kit, as the reset bench takes them
SATURATION_MODELS   = $(RESET_MODELS)
SATURATION_SIM      = $(subst {top},azdec_saturation_tb,$(SIM_CMD)) \
                      $(subst {module},azdec,$(subst {seed},$(SATURATION_SEED),$(SIM_RANDOM))) \
                      +seed=$(SATURATION_SEED)

.PHONY: saturation-bench saturation-bench-netlist saturation-bench-test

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
# The RTL and a netlist
# ----------------------------------------------------------------------------

saturation-bench:
	@$(call saturation_run,$(SATURATION_DIR)/rtl,$(SATURATION_RTL))

saturation-bench-netlist:
	@test -f $(SATURATION_NETLIST) || { echo "saturation bench: no netlist $(SATURATION_NETLIST)"; exit 1; }
	@$(call saturation_run,$(SATURATION_DIR)/netlist,$(SATURATION_NETLIST))

# ----------------------------------------------------------------------------
# Negative tests
# ----------------------------------------------------------------------------

# A shell command that puts the sed edit $(2) into a copy of the
# RTL in folder $(1) and runs the bench on it, which must fail with a line
# that matches $(3); $(4) names the fault
define saturation_fault
rm -rf $(1) && mkdir -p $(1)/rtl && cp $(SATURATION_RTL) $(1)/rtl/ && \
sed -i "$(2)" $(1)/rtl/azdec_regs.v && \
if cmp -s rtl/azdec_regs.v $(1)/rtl/azdec_regs.v; then \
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
saturation-bench-test:
	@$(call saturation_fault,$(SATURATION_DIR)/wrap,s/saturated_transfer \&\& !sat_count_full/saturated_transfer/,^ERROR.*SAT_COUNT.*expected 0x0000ffff,a count that wraps)
	@$(call saturation_fault,$(SATURATION_DIR)/early,s/(sat_count == 16'hffff)/(sat_count == 16'hf7ff)/,^ERROR.*SAT_COUNT below the limit,a count that stops at 0xF7FF)
