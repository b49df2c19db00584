# ============================================================================
# ir.mk  --  static drop with the chip grid's feed points
# ============================================================================

IR_DIR      ?= build/ir
IR_PITCHES  ?= 200 400
IR_DEF      ?= $(FLOW_DIR)/6_final.def
IR_ODB      ?= $(FLOW_DIR)/6_final.odb
IR_POWER    ?= build/signoff/azdec/power/instances.tsv
IR_LIMIT    := $(shell sed -n 's/^ir_drop_pct *= *\([0-9.]*\).*/\1/p' signoff/azdec.limits.toml)

IR_RUN       = IR_ODB=$(IR_ODB) IR_POWER=$(IR_POWER) IR_LIMIT_PCT=$(IR_LIMIT) $(CHECK_PNR_CMD) flow/ir_estimate.tcl

.PHONY: ir-estimate ir-estimate-test

# Feed points and drop for each pitch of the chip's TopMetal2 stripes. The
# power table is the sign-off's, so its power check must have run on the
# same layout.
ir-estimate:
	@test -n "$(IR_LIMIT)" || { echo "no ir_drop_pct in signoff/azdec.limits.toml"; exit 1; }
	@for pitch in $(IR_PITCHES); do \
	    work=$(IR_DIR)/pitch_$$pitch; mkdir -p $$work; rm -f $$work/drop.txt; \
	    python3 flow/ir_sources.py --pitch $$pitch --toml $$work/sources.toml --csv $$work/sources.csv $(IR_DEF) || exit 1; \
	    IR_SOURCES=$$work/sources.csv IR_OUT=$$work/drop.txt $(IR_RUN) > $$work/drop.log 2>&1; status=$$?; \
	    echo "=== TopMetal2 pitch $$pitch um"; \
	    if [ -s $$work/drop.txt ]; then cat $$work/drop.txt; else tail -n 5 $$work/drop.log; status=1; fi; \
	    [ $$status -eq 0 ] || exit 1; \
	done

# Feeds moved off the VDD straps onto the VSS ones, and a file without VSS
# feeds, must both stop the estimate
ir-estimate-test:
	@mkdir -p $(IR_DIR)/test
	python3 flow/ir_sources.py --pitch 200 --csv $(IR_DIR)/test/good.csv $(IR_DEF)
	awk -F, -v OFS=, '$$1 == "VDD" { $$3 += 50 } 1' $(IR_DIR)/test/good.csv > $(IR_DIR)/test/off_net.csv
	grep -v '^VSS,' $(IR_DIR)/test/good.csv > $(IR_DIR)/test/no_vss.csv
	! IR_SOURCES=$(IR_DIR)/test/off_net.csv IR_OUT=$(IR_DIR)/test/off_net.txt $(IR_RUN) > $(IR_DIR)/test/off_net.log 2>&1
	grep -q 'feed points on VDD lie on no wire of VDD' $(IR_DIR)/test/off_net.log
	! IR_SOURCES=$(IR_DIR)/test/no_vss.csv IR_OUT=$(IR_DIR)/test/no_vss.txt $(IR_RUN) > $(IR_DIR)/test/no_vss.log 2>&1
	grep -q 'no feed point on VSS' $(IR_DIR)/test/no_vss.log
	@echo "ir-estimate-test: both bad source files stopped the estimate"
