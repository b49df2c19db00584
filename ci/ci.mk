# ============================================================================
# ci.mk  --  checks of every landing
# ============================================================================

CI_DIR     := build/ci
SIGNOFF    := signoff run signoff/azdec.toml -j 8
SIGNOFF_ECO := signoff run signoff/azdec_eco1.toml -j 8
CI_STEPS   := ci-model ci-cases ci-function ci-reset ci-flow ci-early ci-floorplan ci-layout ci-markers ci-equiv \
              ci-views ci-eco-model ci-eco-function ci-eco-saturation ci-eco ci-eco-layout ci-eco-equiv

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

# Bench, coverage and mutants on the RTL
ci-function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/function > $(CI_DIR)/function.log 2>&1; \
	    status=$$?; tail -n 25 $(CI_DIR)/function.log; exit $$status

# Resets in every cycle of a register access at the four pairs of clock
# rates of the specification, and the bench's negative test
ci-reset:
	$(MAKE) reset-bench-rates reset-bench-test

# The flow at full size through detailed routing, and the GDS that the
# sign-off configuration names
ci-flow:
	$(MAKE) route gds

# Constraints in every mode and corner on the placed layout
ci-early:
	$(SIGNOFF) --early $(FLOW_DIR)/4_place.def --out $(CI_DIR)/early > $(CI_DIR)/early.log 2>&1; \
	    status=$$?; tail -n 12 $(CI_DIR)/early.log; exit $$status

# Floorplan and scan targets, and the check's own negative test
ci-floorplan:
	$(MAKE) check check-floorplan-test

# Macros, supplies, routing and slack of the routed layout; misses listed in a
# pending file leave the verdict open and pass here
ci-layout:
	$(SIGNOFF) --only macros,grid,routing,antenna,constrained,sdc,slack --out $(CI_DIR)/layout > $(CI_DIR)/layout.log 2>&1; \
	    status=$$?; tail -n 20 $(CI_DIR)/layout.log; exit $$status

# Router markers that signoff/pending doesn't list, and the check's self-test
ci-markers:
	$(MAKE) check-route-markers check-route-markers-test

# The last netlist of the flow against the RTL
ci-equiv:
	$(EQUIV_CMD) $(FLOW_DIR)/6_final.v $(CI_DIR)/equiv

# Hand-off views of the routed layout, their checks and the checks' self-tests
ci-views:
	$(MAKE) views check-views check-views-test

# ----------------------------------------------------------------------------
# ECO 1
# ----------------------------------------------------------------------------

# Model self-tests of the patched copy
ci-eco-model:
	$(MAKE) eco-src
	cd $(ECO_SRC) && python3 model/test_model.py

# Bench, coverage and mutants on the patched RTL
ci-eco-function:
	$(MAKE) eco-src
	$(SIGNOFF_ECO) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/eco_function > $(CI_DIR)/eco_function.log 2>&1; \
	    status=$$?; tail -n 25 $(CI_DIR)/eco_function.log; exit $$status

# The hold of the count at 0xFFFF on the patched RTL, and its negative test;
# the new cases and the saturation bench on the frozen RTL, where they must
# fail, and that check's negative test
ci-eco-saturation:
	$(MAKE) eco-saturation-bench eco-saturation-bench-test eco-bench-unchanged eco-bench-unchanged-test

# The ECO stage through detailed routing on release 1.0's routed layout,
# the GDS, and the router markers of the ECO's layout
ci-eco:
	$(MAKE) eco
	$(MAKE) check-route-markers ROUTED_DIR=$(ECO_DIR) ROUTE_MARKER_NAME=azdec_eco1

# Frozen layout, routing and slack of the ECO's layout
ci-eco-layout:
	$(SIGNOFF_ECO) --only frozen,macros,grid,routing,antenna,constrained,sdc,slack --out $(CI_DIR)/eco_layout \
	    > $(CI_DIR)/eco_layout.log 2>&1; status=$$?; tail -n 20 $(CI_DIR)/eco_layout.log; exit $$status

# The ECO's netlist against the patched RTL. The saturation bench on that
# netlist takes over an hour and is left out of CI.
ci-eco-equiv:
	$(MAKE) eco-equiv
