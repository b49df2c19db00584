# ============================================================================
# reset.mk  --  reset bench of the register port
# ============================================================================

RESET_DIR    := build/reset
RESET_SEED   ?= 1
RESET_KIT    := $(PDK_ROOT)/ihp-sg13g2/libs.ref
RESET_MODELS := $(RESET_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                $(RESET_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                $(RESET_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                $(RESET_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v

# Simulator command with {files} left open, for this file and the negative test
RESET_SIM     = $(subst {top},azdec_reset_tb,$(SIM_CMD)) \
                $(subst {module},azdec,$(subst {seed},$(RESET_SEED),$(SIM_RANDOM))) +seed=$(RESET_SEED)
export RESET_SIM RESET_MODELS

.PHONY: reset-bench reset-bench-test

# Every reset case on the RTL, from one random start
reset-bench:
	@mkdir -p $(RESET_DIR)/bench
	printf '%s\n' $(RESET_MODELS) $(abspath $(RTL_FILES) tb/azdec_reset_tb.sv) > $(RESET_DIR)/bench/files.f
	cd $(RESET_DIR)/bench && start=$$(date +%s); \
	    $(subst {files},files.f,$(RESET_SIM)) > sim.log 2>&1; status=$$?; \
	    grep -E '^(cases|ERROR|RESET BENCH)' sim.log; \
	    echo "reset bench: simulator exit $$status after $$(( $$(date +%s) - start )) s, log $(RESET_DIR)/bench/sim.log"; \
	    test $$status -eq 0 && grep -q '^RESET BENCH PASS' sim.log

# Copies of the RTL with a reset fault in the register port must fail
reset-bench-test:
	tb/reset_negative.sh $(RESET_DIR)/negative $(RTL_FILES)
