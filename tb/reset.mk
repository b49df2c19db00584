# ============================================================================
# reset.mk  --  reset bench of the register port
# ============================================================================

RESET_DIR    ?= build/reset
RESET_RTL    ?= $(RTL_FILES)
RESET_TB     ?= tb/azdec_reset_tb.sv
RESET_SEED   ?= 1
RESET_KIT    := $(PDK_ROOT)/ihp-sg13g2/libs.ref
RESET_MODELS := $(RESET_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                $(RESET_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                $(RESET_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                $(RESET_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v

# Simulator command with {files} left open, for this file and the negative test
RESET_SIM     = $(subst {top},azdec_reset_tb,$(SIM_CMD)) \
                $(subst {module},azdec,$(subst {seed},$(RESET_SEED),$(SIM_RANDOM))) +seed=$(RESET_SEED)
export RESET_SIM RESET_MODELS RESET_TB

# The register port alone against the reset rules of specification 3.2
PORT_SIM   = $(subst {top},azdec_reg_port_reset_tb,$(SIM_CMD)) +seed=$(RESET_SEED)
PORT_RTL   = $(filter %/azdec_reg_port.v %/azdec_reset_sync.v %/azdec_sync.v,$(RESET_RTL))
PORT_PAIRS = 6450:20000 40000:20000 6450:40000 40000:40000 5700:20000 5700:40000
export PORT_SIM

.PHONY: reset-bench reset-bench-test reset-bench-rates reset-port-check

# Every reset case on the RTL, from one random start
reset-bench:
	@mkdir -p $(RESET_DIR)/bench
	printf '%s\n' $(RESET_MODELS) $(abspath $(RESET_RTL) $(RESET_TB)) > $(RESET_DIR)/bench/files.f
	cd $(RESET_DIR)/bench && start=$$(date +%s); \
	    $(subst {files},files.f,$(RESET_SIM)) > sim.log 2>&1; status=$$?; \
	    grep -E '^(cases|ERROR|RESET BENCH)' sim.log; \
	    echo "reset bench: simulator exit $$status after $$(( $$(date +%s) - start )) s, log $(RESET_DIR)/bench/sim.log"; \
	    test $$status -eq 0 && grep -q '^RESET BENCH PASS' sim.log

# At the six pairs of rates, 400 resets each
reset-port-check:
	@mkdir -p $(RESET_DIR)/port
	printf '%s\n' $(abspath tb/azdec_reg_port_reset_tb.sv $(PORT_RTL)) > $(RESET_DIR)/port/files.f
	@failed=0; for pair in $(PORT_PAIRS); do \
	    core=$${pair%:*}; reg=$${pair#*:}; log=$(RESET_DIR)/port/sim_$${core}_$${reg}.log; \
	    ( cd $(RESET_DIR)/port && $(subst {files},files.f,$(PORT_SIM)) +core_period_ps=$$core +reg_period_ps=$$reg ) \
	        > $$log 2>&1; status=$$?; \
	    verdict=$$(grep '^PORT RESET CHECK' $$log); \
	    echo "$$core ps / $$reg ps: exit $$status, $${verdict:-no verdict}"; grep -m 1 '^ERROR' $$log; \
	    if [ $$status -ne 0 ] || ! grep -q '^PORT RESET CHECK PASS' $$log; then failed=$$((failed + 1)); fi; \
	done; \
	echo "port reset check: $$failed of $(words $(PORT_PAIRS)) pairs failed"; test $$failed -eq 0

# Copies of the RTL with a reset fault in the register port must fail
reset-bench-test:
	tb/reset_negative.sh $(RESET_DIR)/negative $(RESET_RTL)

# ----------------------------------------------------------------------------
# Clock pairs of the specification
# ----------------------------------------------------------------------------

# Periods of clk_core and clk_reg (ps) and the minimum reset of the
# specification's table (ns), for each pair named by its rates in MHz. The
# bench takes periods in steps of 50 ps, so the 175 MHz pairs run at
# 5.70 ns (175.4 MHz), which gives the table's minimums too.
RESET_RATE_155_50 := 6450  20000 250
RESET_RATE_25_50  := 40000 20000 540
RESET_RATE_155_25 := 6450  40000 419
RESET_RATE_25_25  := 40000 40000 720
RESET_RATE_175_50 := 5700  20000 250
RESET_RATE_175_25 := 5700  40000 412
RESET_PAIRS       := 155_50 25_50 155_25 25_25 175_50 175_25

# Every pair runs, side by side and even after a failure, and prints one
# line. A pair counts as passed only by the verdict file that it writes.
RESET_JOBS ?= 3
reset-bench-rates:
	@rm -f $(RESET_PAIRS:%=$(RESET_DIR)/rates_%/verdict); \
	$(MAKE) --no-print-directory -k -O -j $(RESET_JOBS) $(RESET_PAIRS:%=reset-rate-%); \
	failed=0; \
	for pair in $(RESET_PAIRS); do \
	    grep -qx PASS $(RESET_DIR)/rates_$$pair/verdict 2>/dev/null || failed=$$((failed + 1)); \
	done; \
	echo "reset bench rates: $$failed of $(words $(RESET_PAIRS)) pairs failed"; \
	test $$failed -eq 0

# One pair at exactly its minimum reset, max(250 ns, 9 clk_reg + 9 clk_core
# cycles) rounded up to the next ns, which must match the table
reset-rate-%:
	@set -- $(RESET_RATE_$*); \
	rates="$(subst _,/,$*) MHz"; \
	folder=$(RESET_DIR)/rates_$*; \
	if [ $$# -ne 3 ]; then echo "$$rates: FAIL, no clock periods for this pair"; exit 1; fi; \
	minimum=$$(( (9 * $$1 + 9 * $$2 + 999) / 1000 )); \
	if [ $$minimum -lt 250 ]; then minimum=250; fi; \
	if [ $$minimum -ne $$3 ]; then \
	    echo "$$rates: FAIL, the rule gives a minimum reset of $$minimum ns and the table $$3 ns"; exit 1; \
	fi; \
	mkdir -p $$folder; \
	printf '%s\n' $(RESET_MODELS) $(abspath $(RESET_RTL) $(RESET_TB)) > $$folder/files.f; \
	start=$$(date +%s); \
	( cd $$folder && $(subst {files},files.f,$(RESET_SIM)) \
	      +core_period_ps=$$1 +reg_period_ps=$$2 +reset_ns=$$minimum > sim.log 2>&1 ); \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	cases=$$(awk '/^cases:/ { print $$3 + $$5 + $$7 }' $$folder/sim.log); \
	cycles=$$(sed -n 's/^cases:.*reset at \(clk_reg cycles [0-9]* to [0-9]*\) and \(clk_core cycles [0-9]* to [0-9]*\) .*/\1, \2/p' $$folder/sim.log); \
	verdict=FAIL; \
	if [ $$status -eq 0 ] && [ -n "$$cases" ] && grep -q '^RESET BENCH PASS' $$folder/sim.log; then verdict=PASS; fi; \
	echo $$verdict > $$folder/verdict; \
	echo "$$rates: $$verdict, reset $$minimum ns, $${cases:-no} cases ($${cycles:-no cycle count}), $$seconds s, log $$folder/sim.log"; \
	grep -m 1 '^ERROR' $$folder/sim.log; \
	test $$verdict = PASS
