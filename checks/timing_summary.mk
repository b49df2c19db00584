# ============================================================================
# timing_summary.mk  --  timing summary of the hand-off layout
# ============================================================================

# Included by the Makefile. SIGNOFF_PARASITICS names the folder of a
# sign-off run's parasitics on the same layout.

SUMMARY_DIR   ?= $(CHECK_DIR)/timing_summary
SUMMARY_MODES := func func_175mhz shift
SUMMARY_FILES := $(foreach mode,$(SUMMARY_MODES),$(foreach corner,$(CORNERS),$(SUMMARY_DIR)/$(mode)_$(corner).tsv))

.PHONY: timing-summary timing-summary-test

timing-summary: $(SUMMARY_FILES)

$(SUMMARY_DIR)/%.tsv: FORCE
	@mkdir -p $(SUMMARY_DIR)
	stem=$*; for name in $(CORNERS); do case $$stem in *_$$name) corner=$$name; mode=$${stem%_$$name};; esac; done; \
	SUMMARY_MODE=$$mode SUMMARY_CORNER=$$corner SUMMARY_OUT=$@ \
	SUMMARY_ODB=$(VIEW_SOURCE_DIR)/6_final.odb \
	SUMMARY_SPEF=$(SIGNOFF_PARASITICS)/$$corner.spef \
	SUMMARY_SDC=$(VIEWS_DIR)/azdec_$$mode.sdc \
	    $(CHECK_PNR_CMD) checks/timing_summary.tcl > $(SUMMARY_DIR)/$*.log 2>&1

# A SPEF cut after its first 1,000 nets must stop the summary
timing-summary-test:
	@mkdir -p $(SUMMARY_DIR)/test
	awk '/^\*D_NET/ {nets++} nets > 1000 {exit} {print}' $(SIGNOFF_PARASITICS)/slow_1p08V_125C.spef \
	    > $(SUMMARY_DIR)/test/slow_1p08V_125C.spef
	@if $(MAKE) -s $(SUMMARY_DIR)/test/func_slow_1p08V_125C.tsv \
	        SUMMARY_DIR=$(SUMMARY_DIR)/test SIGNOFF_PARASITICS=$(SUMMARY_DIR)/test > /dev/null 2>&1; then \
	    echo "FAIL: timing summary: a cut SPEF was accepted"; exit 1; \
	else \
	    echo "PASS: timing summary self-test: $$(tail -1 $(SUMMARY_DIR)/test/func_slow_1p08V_125C.log)"; \
	fi
