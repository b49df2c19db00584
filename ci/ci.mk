# ============================================================================
# ci.mk  --  checks of every landing
# ============================================================================

CI_DIR          := build/ci
CI_JOBS         ?= 4
CI_SIGNOFF_JOBS ?= 6
CI_MIN_FREE_GB  ?= 15
SIGNOFF         := signoff run signoff/azdec.toml -j $(CI_SIGNOFF_JOBS)
SIGNOFF_175     := signoff run signoff/azdec_175mhz.toml -j $(CI_SIGNOFF_JOBS)
SIGNOFF_ECO2    := signoff run signoff/azdec_eco2.toml -j $(CI_SIGNOFF_JOBS)
SIGNOFF_ECO3    := signoff run signoff/azdec_eco3.toml -j $(CI_SIGNOFF_JOBS)
CI_FUNCTION     := ci-model ci-cases ci-function ci-function-175mhz ci-saturation ci-reset ci-eco-stage
CI_LAYOUT       := ci-place ci-early ci-flow ci-layout ci-layout-175mhz ci-floorplan ci-markers ci-equiv \
                   ci-views ci-eco-layout
CI_STEPS        := $(CI_FUNCTION) $(CI_LAYOUT)
CI_DONE         := $(CI_STEPS:%=$(CI_DIR)/steps/%.done)

.PHONY: ci $(CI_STEPS)

# ----------------------------------------------------------------------------
# Steps and their order
# ----------------------------------------------------------------------------

# The function lane on the RTL runs beside the layout lane. A step waits
# only for the steps whose results it reads. Steps that can start a flow
# stage run one at a time, because two makes must not rewrite the stage
# stamps together; the sign-off steps read the layout and start none.
ci:
	@mkdir -p $(CI_DIR)/steps
	@rm -f $(CI_DIR)/steps/*
	@python3 checks/disk_free.py --path $(CI_DIR) --self-test > $(CI_DIR)/disk_free_test.log || \
	    { cat $(CI_DIR)/disk_free_test.log; exit 1; }
	@python3 checks/disk_free.py --path $(CI_DIR) --min-gb $(CI_MIN_FREE_GB)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory grades > $(CI_DIR)/steps/grades.log 2>&1 || echo "FAILED: grades"; \
	$(MAKE) --no-print-directory -k -O -j $(CI_JOBS) $(CI_DONE); \
	passed=$$(grep -l '^PASS' $(CI_DONE) 2>/dev/null | wc -l); \
	failed=$$(( $(words $(CI_STEPS)) - passed )); \
	for step in $(CI_STEPS); do printf '%-20s %s\n' $$step "$$(cat $(CI_DIR)/steps/$$step.done 2>/dev/null || echo 'NOT RUN')"; done; \
	echo "ci: $$passed passed, $$failed failed, $$(( $$(date +%s) - start )) s"; \
	echo "ci: build folder $$(du -sh build/ | cut -f1) at the end; $$(python3 checks/disk_free.py --path $(CI_DIR) --min-gb 0 | sed 's/^PASS: //')"; \
	test $$failed -eq 0

$(CI_DIR)/steps/ci-cases.done:           $(CI_DIR)/steps/ci-model.done
$(CI_DIR)/steps/ci-function.done:        $(CI_DIR)/steps/ci-cases.done
$(CI_DIR)/steps/ci-function-175mhz.done: $(CI_DIR)/steps/ci-function.done
$(CI_DIR)/steps/ci-saturation.done:      $(CI_DIR)/steps/ci-function-175mhz.done
$(CI_DIR)/steps/ci-reset.done:           $(CI_DIR)/steps/ci-saturation.done
$(CI_DIR)/steps/ci-eco-stage.done:       $(CI_DIR)/steps/ci-reset.done
$(CI_DIR)/steps/ci-early.done:           $(CI_DIR)/steps/ci-place.done
$(CI_DIR)/steps/ci-flow.done:            $(CI_DIR)/steps/ci-place.done
$(CI_DIR)/steps/ci-layout.done:          $(CI_DIR)/steps/ci-flow.done
$(CI_DIR)/steps/ci-layout-175mhz.done:   $(CI_DIR)/steps/ci-flow.done
$(CI_DIR)/steps/ci-floorplan.done:       $(CI_DIR)/steps/ci-flow.done
$(CI_DIR)/steps/ci-markers.done:         $(CI_DIR)/steps/ci-floorplan.done
$(CI_DIR)/steps/ci-equiv.done:           $(CI_DIR)/steps/ci-markers.done
$(CI_DIR)/steps/ci-views.done:           $(CI_DIR)/steps/ci-equiv.done
$(CI_DIR)/steps/ci-eco-layout.done:      $(CI_DIR)/steps/ci-views.done

# Each step leaves its verdict and time, also after a failure, so that the
# steps after it still run. A step's own make runs its targets in order
# (-j1), because some read what the one before wrote (the views and their
# checks).
$(CI_DIR)/steps/%.done:
	@start=$$(date +%s); \
	if $(MAKE) --no-print-directory -j1 $* > $(CI_DIR)/steps/$*.log 2>&1; then verdict=PASS; else verdict=FAILED; fi; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "=== $*"; tail -n 30 $(CI_DIR)/steps/$*.log; \
	echo "--- $*: $$verdict, $$seconds s, log $(CI_DIR)/steps/$*.log"; \
	echo "$$verdict $$seconds s" > $@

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
	$(SIGNOFF_175) --only lock,design,bench --out $(CI_DIR)/function_175mhz > $(CI_DIR)/function_175mhz.log 2>&1; \
	    status=$$?; tail -n 25 $(CI_DIR)/function_175mhz.log; exit $$status

# The hold of SAT_COUNT at 0xFFFF on the RTL, and the bench's negative tests.
# On the final netlist it takes about an hour and runs at a release.
ci-saturation:
	$(MAKE) saturation-bench saturation-bench-test

# ECO 2's patched copy: the twelve runs at both grades, the saturation
# bench, the negative tests, the patched bench failing on release 2.1's
# RTL, and the sign-off's function checks of the ECO's configuration. Then
# ECO 3's copy in the same way, with the reset bench and its SHORT_COUNT
# faults, which the register port of ECO 2's copy fails (reset-bench-frozen)
ci-eco-stage:
	$(MAKE) eco-bench eco-bench-175mhz eco-saturation-bench \
	    eco-bench-test eco-saturation-bench-test \
	    eco-bench-unchanged-rtl eco-bench-unchanged-test eco-cone-check eco-cone-check-test eco-synth
	$(SIGNOFF_ECO2) --only lock,design,bench --out $(CI_DIR)/eco_function > $(CI_DIR)/eco_function.log 2>&1; \
	    status=$$?; tail -n 12 $(CI_DIR)/eco_function.log; exit $$status
	$(MAKE) eco3-bench eco3-bench-175mhz eco3-saturation-bench eco3-reset-bench eco3-reset-bench-test
	$(SIGNOFF_ECO3) --only lock,design,bench --out $(CI_DIR)/eco3_function > $(CI_DIR)/eco3_function.log 2>&1; \
	    status=$$?; tail -n 12 $(CI_DIR)/eco3_function.log; exit $$status

# The frozen register port failing the reset bench and the port check;
# resets in every cycle of a register access and the port check at the six
# pairs of clock rates of the specification on ECO 3's mended port, and
# their negative test
ci-reset:
	$(MAKE) reset-bench-frozen eco3-reset-bench-rates eco3-reset-port-check eco3-reset-negative

# The flow at full size to placement, then through detailed routing to the
# GDS that the sign-off configuration names
ci-place:
	$(MAKE) place

ci-flow:
	$(MAKE) route gds

# Constraints in every mode and corner on the placed layout, at both grades
ci-early:
	status=0; \
	$(SIGNOFF) --early $(FLOW_DIR)/4_place.def --out $(CI_DIR)/early > $(CI_DIR)/early.log 2>&1 || status=1; \
	tail -n 12 $(CI_DIR)/early.log; \
	$(SIGNOFF_175) --early $(FLOW_DIR)/4_place.def --out $(CI_DIR)/early_175mhz > $(CI_DIR)/early_175mhz.log 2>&1 || status=1; \
	tail -n 12 $(CI_DIR)/early_175mhz.log; exit $$status

# Floorplan, scan and spare targets on the placed and the routed layout,
# the channels' density, the search for free spares, and the checks' own
# negative tests
ci-floorplan:
	$(MAKE) check check-floorplan-test check-final channel-density channel-density-test spare-find-test

# Macros, supplies, routing and slack of the routed layout at each grade;
# misses listed in a pending file leave the verdict open and pass here
ci-layout:
	$(SIGNOFF) --only macros,grid,routing,antenna,constrained,sdc,slack --out $(CI_DIR)/layout > $(CI_DIR)/layout.log 2>&1; \
	    status=$$?; tail -n 20 $(CI_DIR)/layout.log; exit $$status

ci-layout-175mhz:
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

# ECO 2 on the routed layout through its detailed route, ECO 3 on ECO 2's,
# and each netlist against its patched RTL
ci-eco-layout:
	$(MAKE) eco-route-all eco-equiv
	$(MAKE) eco3-route-all eco3-equiv
