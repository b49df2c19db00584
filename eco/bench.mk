# ============================================================================
# bench.mk  --  ECO 2's benches on the patched copy
# ============================================================================

ECO_BENCH_DIR     ?= $(ECO_DIR)_bench
ECO_BENCH_SEED    ?= 1
ECO_BENCH_RTL      = $(patsubst %,$(ECO_SRC)/%,$(RTL_FILES))
ECO_BENCH_NETLIST ?= $(FLOW_DIR)/6_final.v
ECO_BENCH_START    = $(subst {module},azdec,$(subst {seed},$(ECO_BENCH_SEED),$(SIM_RANDOM)))
comma             := ,

# Runs of release 2.1's netlist in the check without the change. The
# netlist simulates about 90 clk_core cycles a second, and a failing run
# stops at its tenth error, so the four shortest of the six runs with new
# items are taken (203 s at two runs at once): slow_core reads
# the ID, malformed fails on SHORT_COUNT after about 10,500 cycles, and
# reset_reg and reset_both on SHORT_COUNT and the ID after 13,400 and
# 15,200. registers and reset_core (28,000 and 47,000 cycles) run on the
# RTL alone, in eco-bench-unchanged-rtl.
ECO_UNCHANGED_RUNS ?= slow_core malformed reset_reg reset_both

ECO_RUNS = $(PYTHON) checks/eco2_unchanged.py --sim "$(SIM_CMD)" --models $(RESET_MODELS) --src $(ECO_SRC)

.PHONY: eco-bench eco-bench-175mhz eco-bench-test eco-saturation-bench eco-saturation-bench-test \
        eco-reset-bench eco-reset-bench-test eco-bench-unchanged eco-bench-unchanged-rtl \
        eco-bench-unchanged-test

# ----------------------------------------------------------------------------
# One run of the saturation or the reset bench
# ----------------------------------------------------------------------------

# A shell command that runs bench $(2) of file $(3) in folder $(1) on the
# sources $(4) from a random start, prints its summary, and fails unless the
# verdict line reads "$(5) PASS"
define eco_bench_run
rm -rf $(1) && mkdir -p $(1) && \
printf '%s\n' $(abspath $(RESET_MODELS) $(4) $(3)) > $(1)/files.f && \
( cd $(1) && start=$$(date +%s); \
  $(subst {files},files.f,$(subst {top},$(2),$(SIM_CMD))) $(ECO_BENCH_START) +seed=$(ECO_BENCH_SEED) \
      > sim.log 2>&1; status=$$?; \
  grep -E '^(ERROR|cases|saturation bench|BENCH|RESET BENCH)' sim.log | head -n 12; \
  echo "$(2): simulator exit $$status after $$(( $$(date +%s) - start )) s, log $(1)/sim.log"; \
  test $$status -eq 0 && grep -q '^$(5) PASS' sim.log )
endef

# A shell command that copies the patched RTL to folder $(1)/rtl with the
# sed edit $(2) in azdec_regs.v; $(3) names the fault
define eco_fault_copy
rm -rf $(1) && mkdir -p $(1)/rtl && cp $(ECO_BENCH_RTL) $(1)/rtl/ && \
sed -i "$(2)" $(1)/rtl/azdec_regs.v && \
if cmp -s $(ECO_SRC)/rtl/azdec_regs.v $(1)/rtl/azdec_regs.v; then \
    echo "FAIL: ECO 2 bench test: $(3) could not be put into azdec_regs.v"; exit 1; \
fi
endef

# The bench $(2) of file $(3) in folder $(1) on the RTL with the sed edit
# $(4), which must fail with a line that matches $(5); $(6) names the fault
# and $(7) is the verdict word of the bench
define eco_bench_fault
$(call eco_fault_copy,$(1),$(4),$(6)) && \
if $(call eco_bench_run,$(1)/run,$(2),$(3),$(addprefix $(1)/rtl/,$(notdir $(ECO_BENCH_RTL))),$(7)); then \
    echo "FAIL: ECO 2 bench test: $(6) passes"; exit 1; \
elif grep -q '$(5)' $(1)/run/sim.log; then \
    echo "PASS: ECO 2 bench test: $(6) fails"; \
else \
    echo "FAIL: ECO 2 bench test: $(6) fails, but not as expected"; exit 1; \
fi
endef

# ----------------------------------------------------------------------------
# Patched benches on the patched RTL
# ----------------------------------------------------------------------------

# The twelve runs of the patched design file, at each grade's clk_core
eco-bench: $(ECO_SRC)/design.json
	$(ECO_RUNS) --pass --jobs 2 --sources $(ECO_BENCH_RTL) --work $(ECO_BENCH_DIR)/runs_155mhz

eco-bench-175mhz: $(ECO_SRC)/design.json
	$(ECO_RUNS) --pass --jobs 2 --more +period_ns=5.714 --sources $(ECO_BENCH_RTL) \
	    --work $(ECO_BENCH_DIR)/runs_175mhz

eco-saturation-bench: $(ECO_SRC)/design.json
	@$(call eco_bench_run,$(ECO_BENCH_DIR)/saturation,azdec_saturation_tb,$(ECO_SRC)/tb/azdec_saturation_tb.sv,$(ECO_BENCH_RTL),BENCH)

# The reset bench at 155/50 MHz
eco-reset-bench: $(ECO_SRC)/design.json
	@$(call eco_bench_run,$(ECO_BENCH_DIR)/reset,azdec_reset_tb,$(ECO_SRC)/tb/azdec_reset_tb.sv,$(ECO_BENCH_RTL),RESET BENCH)

# ----------------------------------------------------------------------------
# Negative tests of the patched benches
# ----------------------------------------------------------------------------

# A count that wraps past 0xFF, and one that stops at 0xF7, must fail the
# malformed run, which holds the count at 0xFF
eco-bench-test: $(ECO_SRC)/design.json
	@$(call eco_fault_copy,$(ECO_BENCH_DIR)/wrap,s/evt_short_line \&\& !short_count_full/evt_short_line/,a count that wraps)
	@if $(ECO_RUNS) --runs malformed --sources $(addprefix $(ECO_BENCH_DIR)/wrap/rtl/,$(notdir $(ECO_BENCH_RTL))) \
	        --work $(ECO_BENCH_DIR)/wrap/run; then \
	    echo "PASS: ECO 2 bench test: a count that wraps fails on SHORT_COUNT"; \
	else echo "FAIL: ECO 2 bench test: a count that wraps does not fail on SHORT_COUNT"; exit 1; fi
	@$(call eco_fault_copy,$(ECO_BENCH_DIR)/early,s/(short_count == 8'hff)/(short_count == 8'hf7)/,a count that stops at 0xF7)
	@if $(ECO_RUNS) --runs malformed --sources $(addprefix $(ECO_BENCH_DIR)/early/rtl/,$(notdir $(ECO_BENCH_RTL))) \
	        --work $(ECO_BENCH_DIR)/early/run; then \
	    echo "PASS: ECO 2 bench test: a count that stops at 0xF7 fails on SHORT_COUNT"; \
	else echo "FAIL: ECO 2 bench test: a count that stops at 0xF7 does not fail on SHORT_COUNT"; exit 1; fi

# A clear that drops the line counted in its cycle must fail the sweep
eco-saturation-bench-test: $(ECO_SRC)/design.json
	@$(call eco_bench_fault,$(ECO_BENCH_DIR)/clear_drops,azdec_saturation_tb,$(ECO_SRC)/tb/azdec_saturation_tb.sv,s/short_count <= {7'd0$(comma) evt_short_line};/short_count <= 8'd0;/,^ERROR.*SHORT_COUNT.*expected one in all,a clear that drops the line of its cycle,BENCH)

# SHORT_COUNT left alone by rst_core_n, and a write that leaves it, must
# fail the reset bench
eco-reset-bench-test: $(ECO_SRC)/design.json
	@$(call eco_bench_fault,$(ECO_BENCH_DIR)/reset_kept,azdec_reset_tb,$(ECO_SRC)/tb/azdec_reset_tb.sv,s/short_count <= 8'd0;/short_count <= short_count;/,^ERROR.*register 0x07 holds,SHORT_COUNT kept by rst_core_n,RESET BENCH)
	@$(call eco_bench_fault,$(ECO_BENCH_DIR)/reset_write,azdec_reset_tb,$(ECO_SRC)/tb/azdec_reset_tb.sv,s/short_count <= {7'd0$(comma) evt_short_line};/short_count <= short_count;/,^ERROR.*0x07,a write that leaves SHORT_COUNT,RESET BENCH)

# ----------------------------------------------------------------------------
# The new items without the change
# ----------------------------------------------------------------------------

# Release 2.1's final netlist, cells and SRAM from the kit's models, from a
# random start: each chosen run must fail on SHORT_COUNT, register 0x07 or
# the ID of version 3
eco-bench-unchanged: $(ECO_SRC)/design.json
	@test -f $(ECO_BENCH_NETLIST) || { echo "FAIL: ECO 2 bench without the change: no netlist $(ECO_BENCH_NETLIST)"; exit 1; }
	$(ECO_RUNS) --jobs 2 --runs $(ECO_UNCHANGED_RUNS) --more "$(ECO_BENCH_START)" --sources $(ECO_BENCH_NETLIST) \
	    --work $(ECO_BENCH_DIR)/unchanged_netlist

# Release 2.1's RTL, every run, and the saturation bench, which must fail
# on SHORT_COUNT or the ID
eco-bench-unchanged-rtl: $(ECO_SRC)/design.json
	$(ECO_RUNS) --jobs 2 --sources $(RTL_FILES) --work $(ECO_BENCH_DIR)/unchanged_rtl
	@if $(call eco_bench_run,$(ECO_BENCH_DIR)/unchanged_saturation,azdec_saturation_tb,$(ECO_SRC)/tb/azdec_saturation_tb.sv,$(RTL_FILES),BENCH); then \
	    echo "FAIL: ECO 2 bench without the change: the saturation bench passes on release 2.1's RTL"; exit 1; \
	elif grep -q -i -E '^ERROR.*(SHORT_COUNT|0x415a4403)' $(ECO_BENCH_DIR)/unchanged_saturation/sim.log; then \
	    echo "PASS: ECO 2 bench without the change: the saturation bench fails on a new item"; \
	else \
	    echo "FAIL: ECO 2 bench without the change: the saturation bench fails, but not on a new item"; exit 1; \
	fi

# The same check on the patched RTL, where every chosen run passes, must
# fail for each of them
eco-bench-unchanged-test: $(ECO_SRC)/design.json
	@mkdir -p $(ECO_BENCH_DIR)
	@log=$(ECO_BENCH_DIR)/unchanged_patched.log; \
	if $(ECO_RUNS) --jobs 2 --runs $(ECO_UNCHANGED_RUNS) --sources $(ECO_BENCH_RTL) \
	        --work $(ECO_BENCH_DIR)/unchanged_patched > $$log 2>&1; then \
	    cat $$log; echo "FAIL: ECO 2 bench without the change: self-test: the patched RTL passed the check"; exit 1; \
	elif [ $$(grep -o 'no error on a new item (pass' $$log | wc -l) -eq $(words $(ECO_UNCHANGED_RUNS)) ]; then \
	    cat $$log; echo "PASS: ECO 2 bench without the change: self-test: the patched RTL fails the check"; \
	else \
	    cat $$log; echo "FAIL: ECO 2 bench without the change: self-test: failed, but not as expected"; exit 1; \
	fi
