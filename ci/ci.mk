# ============================================================================
# ci.mk  --  checks of every landing
# ============================================================================

CI_DIR     := build/ci
SIGNOFF     := signoff run signoff/azdec.toml -j 8
SIGNOFF_175 := signoff run signoff/azdec_175mhz.toml -j 8
CI_STEPS    := ci-model ci-cases ci-function ci-function-175mhz ci-saturation ci-reset ci-eco-stage \
               ci-flow ci-early ci-floorplan ci-layout ci-layout-175mhz ci-markers ci-equiv ci-views

.PHONY: ci $(CI_STEPS)

# Every step runs, and the summary line counts them
ci:
	@mkdir -p $(CI_DIR)
	@rm -f $(CI_DIR)/passed $(CI_DIR)/failed
	@for step in $(CI_STEPS); do \
	    echo "=== $$step"; start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$step; then echo $$step >> $(CI_DIR)/passed; \
	    else echo "FAILED: $$step"; echo $$step >> $(CI_DIR)/failed; fi; \
	    echo "--- $$step: $$(( $$(date +%s) - start )) s"; \
	done
	@passed=$$(cat $(CI_DIR)/passed 2>/dev/null | wc -l); failed=$$(cat $(CI_DIR)/failed 2>/dev/null | wc -l); \
	    echo "ci: $$passed passed, $$failed failed"; test $$failed -eq 0

# Model self-tests and the phase error bound, which the 40-bit variant must break
ci-model:
	python3 model/test_model.py
	python3 model/check_phase_error.py
	! python3 model/check_phase_error.py --seed-bits 40 > $(CI_DIR)/phase_error_40.log

# The committed cases are what their generator writes
ci-cases:
	rm -rf $(CI_DIR)/cases
	python3 tests/gen_cases.py --out $(CI_DIR)/cases > $(CI_DIR)/cases.log
	diff -r -q tests/cases $(CI_DIR)/cases

# Bench, coverage and mutants on the RTL at 155 MHz, and the bench at the
# 175 MHz grade's period
ci-function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/function > $(CI_DIR)/function.log 2>&1; \
	    status=$$?; tail -n 25 $(CI_DIR)/function.log; exit $$status

ci-function-175mhz:
	$(MAKE) grades
	$(SIGNOFF_175) --only lock,design,bench --out $(CI_DIR)/function_175mhz > $(CI_DIR)/function_175mhz.log 2>&1; \
	    status=$$?; tail -n 25 $(CI_DIR)/function_175mhz.log; exit $$status

# The hold of SAT_COUNT at 0xFFFF on the RTL, and the bench's negative tests.
# On the final netlist it takes about an hour and runs at a release.
ci-saturation:
	$(MAKE) saturation-bench saturation-bench-test

# The ECO stage stops with a plain message while eco/ holds no patch
ci-eco-stage:
	! $(MAKE) eco > $(CI_DIR)/eco_stage.log 2>&1
	grep -q 'eco/ holds no patch' $(CI_DIR)/eco_stage.log

# Resets in every cycle of a register access at the four pairs of clock
# rates of the specification, and the bench's negative test
ci-reset:
	$(MAKE) reset-bench-rates reset-bench-test

# The flow at full size through detailed routing, and the GDS that the
# sign-off configuration names
ci-flow:
	$(MAKE) route gds

# Constraints in every mode and corner on the placed layout, at both grades
ci-early:
	$(MAKE) grades
	status=0; \
	$(SIGNOFF) --early $(FLOW_DIR)/4_place.def --out $(CI_DIR)/early > $(CI_DIR)/early.log 2>&1 || status=1; \
	tail -n 12 $(CI_DIR)/early.log; \
	$(SIGNOFF_175) --early $(FLOW_DIR)/4_place.def --out $(CI_DIR)/early_175mhz > $(CI_DIR)/early_175mhz.log 2>&1 || status=1; \
	tail -n 12 $(CI_DIR)/early_175mhz.log; exit $$status

# Floorplan and scan targets, the channels' density, and the checks' own
# negative tests
ci-floorplan:
	$(MAKE) check check-floorplan-test channel-density channel-density-test

# Macros, supplies, routing and slack of the routed layout at each grade;
# misses listed in a pending file leave the verdict open and pass here
ci-layout:
	$(SIGNOFF) --only macros,grid,routing,antenna,constrained,sdc,slack --out $(CI_DIR)/layout > $(CI_DIR)/layout.log 2>&1; \
	    status=$$?; tail -n 20 $(CI_DIR)/layout.log; exit $$status

ci-layout-175mhz:
	$(MAKE) grades
	$(SIGNOFF_175) --only constrained,sdc,slack --out $(CI_DIR)/layout_175mhz > $(CI_DIR)/layout_175mhz.log 2>&1; \
	    status=$$?; tail -n 20 $(CI_DIR)/layout_175mhz.log; exit $$status

# Router markers that signoff/pending doesn't list, and the check's self-test
ci-markers:
	$(MAKE) check-route-markers check-route-markers-test

# The last netlist of the flow against the RTL
ci-equiv:
	$(EQUIV_CMD) $(FLOW_DIR)/6_final.v $(CI_DIR)/equiv

# Hand-off views of the routed layout, their checks and the checks' self-tests
ci-views:
	$(MAKE) views check-views check-views-test
