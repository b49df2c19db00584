# ============================================================================
# eco.mk  --  the ECO stage: patches on the routed database
# ============================================================================

# ECO 2 is patches 0001 to 0006 on release 2.1. ECO 3 adds 0007 and is
# made on release 2.2 by the same stage, with the variables of eco3.mk.
ECO2_PATCHES := $(sort $(wildcard eco/000[1-6]-*.patch))
ECO3_PATCHES := $(ECO2_PATCHES) $(sort $(wildcard eco/0007-*.patch))

ECO_DIR      ?= build/eco
ECO_SRC      := $(ECO_DIR)/src
ECO_PATCHES  ?= $(ECO2_PATCHES)
ECO_COPIED   := design.json $(RTL_FILES) $(wildcard tb/*) $(wildcard tests/*.py) \
                $(wildcard tests/cases/*) $(wildcard model/*.py)

.PHONY: eco eco-src eco-grades eco-synth eco-route eco-route-all eco-gds eco-equiv eco-equiv-synth

# An ECO is a set of numbered patches in eco/ on the RTL, model, cases and
# benches of the routed release. ECO 1 (output saturation count) was made
# this way on release 1.0 and is now part of the RTL; releases 1.0 and 1.1
# build from commit 0909fce. ECO 2 (SHORT_COUNT, ID version 3) is made in
# metal only on release 2.1's routed database, and ECO 3 (the register
# port's resets) in metal only on ECO 2's.

ifeq ($(ECO_PATCHES),)

eco eco-src eco-grades eco-synth eco-route eco-gds eco-equiv eco-equiv-synth:
	@echo "eco: eco/ holds no patch, so there is no ECO to make"; exit 1

else

# ----------------------------------------------------------------------------
# Patched copy of the frozen sources
# ----------------------------------------------------------------------------

# The frozen RTL, model, cases and benches are copied, the patches are
# applied in the order of their numbers, and the cases are written again by
# the patched generator.
$(ECO_DIR)/stamps/src: FORCE
	$(call stamp,$@,$(ECO_COPIED) $(ECO_PATCHES) scripts/eco_design.py)

eco-src: $(ECO_SRC)/design.json
$(ECO_SRC)/design.json: $(ECO_DIR)/stamps/src
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp --parents $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	    patch -s -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	rm -rf $(ECO_SRC)/tests/cases
	cd $(ECO_SRC) && python3 tests/gen_cases.py --out tests/cases > ../cases.log
	python3 scripts/eco_design.py $(ECO_SRC)/design.json $(ECO_SRC)

# Design file of the 175 MHz grade of the patched copy
ECO_GRADE_DESIGN := $(ECO_DIR)/grades/design_175mhz.json
$(ECO_GRADE_DESIGN): $(ECO_SRC)/design.json scripts/grade_design.py
	@mkdir -p $(dir $@)
	python3 scripts/grade_design.py $(ECO_SRC)/design.json 5.714 $@
eco-grades: $(ECO_GRADE_DESIGN)

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------

ECO_RTL      := $(patsubst %,$(ECO_SRC)/%,$(RTL_FILES))
ECO_NETLIST  := $(ECO_DIR)/synth/azdec.v

$(ECO_DIR)/stamps/synth: $(ECO_SRC)/design.json FORCE
	$(call stamp,$@,$(ECO_RTL) $(SYNTH_SDC) $(SYNTH_SCRIPT) tools/tools.mk)

eco-synth: $(ECO_NETLIST)
$(ECO_NETLIST): $(ECO_DIR)/stamps/synth
	@mkdir -p $(dir $@) $(ECO_DIR)/logs
	RTL_FILES="$(ECO_RTL)" SYNTH_NETLIST=$@ $(SYNTH_CMD) > $(ECO_DIR)/logs/synth.log 2>&1

# ----------------------------------------------------------------------------
# ECO stage
# ----------------------------------------------------------------------------

# ECO 2's stage starts only from release 2.1's routed database
ECO_START_DIR  ?= $(FLOW_DIR)
ECO_START_MD5  ?= ab1905cfb33b1eb0d66cd999b69b7426
ECO_EDIT       ?= eco/short_count_edit.tcl
ECO_EDIT_CHECK ?= python3 checks/eco2_cone.py $(ECO_EDIT)
ECO_NET_PREFIX ?= eco2_
ECO_PIN_VIA_LAYER ?=
ECO_CONFIG     ?= azdec_eco2
ECO_FLOP_NAMES ?= $(ECO_DIR)/reports/eco_spares.rpt
ECO_TAKEN      ?= $(ECO_DIR)/reports/eco_spares.rpt
export ECO_DIR ECO_EDIT ECO_NET_PREFIX ECO_PIN_VIA_LAYER
ECO_ENV        := ECO_START=$(ECO_START_DIR)

.PHONY: eco-start eco-edit eco-cone-check eco-cone-check-test

# The hand-mapped gates against SHORT_COUNT's function on every input, and
# the check's negative test
eco-cone-check:
	python3 checks/eco2_cone.py $(ECO_EDIT)
eco-cone-check-test:
	python3 checks/eco2_cone.py $(ECO_EDIT) --self-test

eco-start: $(ECO_START_DIR)/6_final.def
	@echo "$(ECO_START_MD5)  $(ECO_START_DIR)/6_final.def" | md5sum --quiet -c - || \
	    { echo "FAIL: eco: the start DEF is not the stage's start (md5 $(ECO_START_MD5))"; exit 1; }

$(ECO_DIR)/stamps/eco: $(ECO_START_DIR)/6_final.odb FORCE
	$(call stamp,$@,$(ECO_START_DIR)/6_final.def $(ECO_EDIT) flow/eco_spares.tcl flow/spare_find.tcl flow/settings.tcl \
	    checks/eco2_cone.py)

# The edit takes its spares and moves its pins on the start database, and
# the touched nets lose their wires
eco-edit: $(ECO_DIR)/eco_edit.def
$(ECO_DIR)/eco_edit.def: $(ECO_DIR)/stamps/eco
	@mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports
	$(MAKE) --no-print-directory eco-start
	$(ECO_EDIT_CHECK)
	$(ECO_ENV) $(PNR_CMD) flow/eco_spares.tcl > $(ECO_DIR)/logs/eco_edit.log 2>&1
	grep '^eco:' $(ECO_DIR)/logs/eco_edit.log | grep -v '^eco: flop'

# Every other net is held as a special net while the touched ones route.
# A held net that a marker finds beside a touched pin is released and routed
# again with them in the next round; the route must end without a marker.
# The routes are then spliced into the edited DEF.
ECO_RELEASED := $(ECO_DIR)/released_nets.txt
$(ECO_DIR)/eco_routed.def: $(ECO_DIR)/eco_edit.def flow/eco_hold.py flow/eco_route.tcl
	rm -f $@ && : > $(ECO_RELEASED)
	for round in 1 2 3 4; do \
	    python3 flow/eco_hold.py special $< $(ECO_DIR)/touched_nets.txt $(TECH_LEF) $(ECO_DIR)/eco_hold.def \
	        $(ECO_RELEASED) || exit 1; \
	    ECO_HOLD_DEF=$(ECO_DIR)/eco_hold.def $(PNR_CMD) flow/eco_route.tcl \
	        > $(ECO_DIR)/logs/eco_route_$$round.log 2>&1 || exit 1; \
	    grep -h 'Violations left\|^Total wire length =' $(ECO_DIR)/logs/eco_route_$$round.log; \
	    status=0; python3 flow/eco_hold.py release $(ECO_DIR)/reports/eco_route_drc.rpt \
	        $(ECO_DIR)/touched_nets.txt $(ECO_RELEASED) $< || status=$$?; \
	    [ $$status = 0 ] || break; \
	done; \
	markers=$$(grep -c 'violation type' $(ECO_DIR)/reports/eco_route_drc.rpt); \
	echo "eco: $$markers route markers left, $$(wc -l < $(ECO_RELEASED)) held nets released"; \
	[ $$markers = 0 ] && mv $(ECO_DIR)/eco_routed_round.def $@

eco-route: $(ECO_DIR)/6_final.odb
$(ECO_DIR)/6_final.def: $(ECO_DIR)/eco_routed.def
	python3 flow/eco_hold.py splice $(ECO_DIR)/eco_edit.def $< $(ECO_DIR)/touched_nets.txt $@ $(ECO_RELEASED)
	cat $(ECO_DIR)/touched_nets.txt $(ECO_RELEASED) > $(ECO_DIR)/rerouted_nets.txt
	python3 flow/eco_counts.py $(ECO_START_DIR)/6_final.def $@ --touched $(ECO_DIR)/rerouted_nets.txt \
	    | tee $(ECO_DIR)/reports/eco_counts.rpt
$(ECO_DIR)/6_final.odb: $(ECO_DIR)/6_final.def $(ECO_START_DIR)/6_final.dont_touch flow/eco_final.tcl
	$(ECO_ENV) $(PNR_CMD) flow/eco_final.tcl > $(ECO_DIR)/logs/eco_final.log 2>&1

$(ECO_DIR)/6_final.v: $(ECO_DIR)/6_final.odb

# ----------------------------------------------------------------------------
# GDS, equivalence and the project's checks on the ECO's layout
# ----------------------------------------------------------------------------

eco-gds: $(ECO_DIR)/azdec.gds
$(ECO_DIR)/stamps/gds: $(ECO_DIR)/6_final.def FORCE
	$(call stamp,$@,$(ECO_DIR)/6_final.def flow/gds.py)
$(ECO_DIR)/azdec.gds: $(ECO_DIR)/stamps/gds
	$(PYTHON) flow/gds.py $(ECO_DIR)/6_final.def $@ --lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) \
	    --cells $(CELL_GDS) $(SRAM_GDS) --map $(LAYER_MAP) > $(ECO_DIR)/logs/7_gds.log 2>&1

eco: eco-gds

# Everything that the ECO's sign-off reads
.PHONY: eco-route-all
eco-route-all: $(ECO_DIR)/azdec.gds $(ECO_NETLIST) $(ECO_SRC)/design.json $(ECO_GRADE_DESIGN) $(ECO_DIR)/6_final.dont_touch

# The change's mask set: the GDS against release 2.1's, layer by layer.
# Only Metal1 to Metal5 and their vias may differ; a base layer or the
# TopMetal1 grid must not. The negative test plants an active-area shape.
ECO_MASKS := Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5
.PHONY: eco-gds-compare eco-gds-compare-test
eco-gds-compare: $(ECO_DIR)/azdec.gds $(ECO_START_DIR)/azdec.gds
	$(PYTHON) flow/gds_compare.py $(ECO_START_DIR)/azdec.gds $(ECO_DIR)/azdec.gds --map $(LAYER_MAP) \
	    --allow $(ECO_MASKS) > $(ECO_DIR)/reports/gds_compare.rpt; \
	    status=$$?; cat $(ECO_DIR)/reports/gds_compare.rpt; exit $$status
eco-gds-compare-test: $(ECO_DIR)/azdec.gds $(ECO_START_DIR)/azdec.gds
	$(PYTHON) flow/gds_compare.py $(ECO_START_DIR)/azdec.gds $(ECO_DIR)/azdec.gds --map $(LAYER_MAP) \
	    --allow $(ECO_MASKS) --self-test > $(ECO_DIR)/reports/gds_compare_test.rpt; \
	    status=$$?; cat $(ECO_DIR)/reports/gds_compare_test.rpt; exit $$status

# The spare rules on the ECO's layout: free spares as made, taken ones as
# the stage's list says; the negative test holds a taken gate's input at
# its controlling value and leaves a taken spare off the list
.PHONY: eco-check-final eco-check-final-test
eco-check-final: $(ECO_DIR)/6_final.def $(ECO_DIR)/6_final.dont_touch
	python3 flow/check_floorplan.py --routed --dont-touch $(ECO_DIR)/6_final.dont_touch \
	    --taken $(ECO_TAKEN) $(ECO_DIR)/6_final.def
eco-check-final-test: $(ECO_DIR)/6_final.def $(ECO_DIR)/6_final.dont_touch
	python3 flow/check_floorplan.py --self-test --routed --dont-touch $(ECO_DIR)/6_final.dont_touch \
	    --taken $(ECO_TAKEN) $(ECO_DIR)/6_final.def

$(ECO_DIR)/%.dont_touch: $(ECO_DIR)/%.odb flow/dont_touch.tcl
	DONT_TOUCH_ODB=$< DONT_TOUCH_LIST=$@ $(PNR_CMD) flow/dont_touch.tcl > $(ECO_DIR)/logs/$*_dont_touch.log 2>&1

# The ECO's netlist against the patched RTL, and the synthesized patched
# netlist against it too. The counter's spare flops take the names that
# synthesis gives its registers, so that the proof can pair them.
eco-equiv: $(ECO_DIR)/6_final.v
	python3 flow/eco_register_names.py $(ECO_FLOP_NAMES) $(ECO_DIR)/6_final.v \
	    $(ECO_DIR)/6_final_named.v 'u_regs.short_count[{bit}]$$_DFFE_PP0P_'
	$(EQUIV_CMD) $(ECO_DIR)/6_final_named.v $(ECO_DIR)_equiv/layout $(ECO_SRC)/rtl

eco-equiv-synth: $(ECO_NETLIST)
	$(EQUIV_CMD) $(ECO_NETLIST) $(ECO_DIR)_equiv/synth $(ECO_SRC)/rtl

# The project's own checks and the drop estimate on the ECO's layout at
# each grade, with the grade's SDC and the power of its sign-off run
ECO_CHECKS = CHECK_DEF=$(ECO_DIR)/6_final.def CHECK_NETLIST=$(ECO_DIR)/6_final.v \
             CHECK_SPEF="--spef-slow $(ECO_DIR)/6_final_slow.spef --spef-fast $(ECO_DIR)/6_final_fast.spef" \
             IR_DEF=$(ECO_DIR)/6_final.def IR_ODB=$(ECO_DIR)/6_final.odb
.PHONY: eco-checks-155mhz eco-checks-175mhz
eco-checks-155mhz: $(ECO_DIR)/6_final.v
	status=0; \
	$(MAKE) -k checks ir-estimate eco-check-final eco-check-final-test eco-gds-compare eco-gds-compare-test \
	    eco-equiv $(ECO_CHECKS) CHECK_DIR=$(ECO_DIR)_checks_155mhz CHECK_FUNC_SDC=constraints/azdec_func.sdc \
	    XPROP_ARGS="--design $(ECO_SRC)/design.json --id 415A4403 --work $(ECO_DIR)_checks_155mhz/xprop" \
	    IR_DIR=$(ECO_DIR)_ir_155mhz IR_POWER=build/signoff/$(ECO_CONFIG)/power/instances.tsv || status=1; \
	exit $$status
eco-checks-175mhz: $(ECO_DIR)/6_final.v
	$(MAKE) -k checks ir-estimate $(ECO_CHECKS) CHECK_DIR=$(ECO_DIR)_checks_175mhz \
	    CHECK_FUNC_SDC=constraints/azdec_func_175mhz.sdc \
	    XPROP_ARGS="--design $(ECO_SRC)/design.json --id 415A4403 --work $(ECO_DIR)_checks_175mhz/xprop" \
	    IR_DIR=$(ECO_DIR)_ir_175mhz IR_POWER=build/signoff/$(ECO_CONFIG)_175mhz/power/instances.tsv

# Hand-off views of release 2.2 and their checks. Its abstract must be
# release 2.1's, since the pins and the outline are frozen.
.PHONY: eco-views eco-power-corners
eco-views: $(ECO_DIR)/6_final.v
	$(MAKE) views check-views check-views-test VIEW_SOURCE_DIR=$(ECO_DIR) CHECK_DIR=$(ECO_DIR)_checks_views
	$(MAKE) $(FLOW_DIR)/views/azdec.lef
	python3 checks/lef_equal.py $(ECO_DIR)/views/azdec.lef $(FLOW_DIR)/views/azdec.lef

# Timing summary of the three modes with the hand-off SDCs and the 155 MHz
# sign-off's parasitics of the ECO's layout
.PHONY: eco-timing-summary
eco-timing-summary:
	$(MAKE) timing-summary VIEW_SOURCE_DIR=$(ECO_DIR) SIGNOFF_PARASITICS=build/signoff/$(ECO_CONFIG)/parasitics \
	    SUMMARY_DIR=$(ECO_DIR)_timing_summary

# Picture of the change: its nets and the spare clusters
.PHONY: eco-image
export ECO_IMAGE_AREA
eco-image: $(ECO_DIR)/reports/eco_change.png
$(ECO_DIR)/reports/eco_change.png: $(ECO_DIR)/6_final.def flow/eco_image.tcl
	$(GUI_CMD) flow/eco_image.tcl > $(ECO_DIR)/logs/eco_image.log 2>&1

# Power of the ECO's layout at each grade and corner
eco-power-corners: $(ECO_DIR)/6_final.v
	$(MAKE) power-corners POWER_GRADES="$(ECO_CONFIG) $(ECO_CONFIG)_175mhz" POWER_DIR=$(ECO_DIR)_power

# The saturation bench's patched copy on the ECO's final netlist
.PHONY: eco-saturation-bench-netlist
eco-saturation-bench-netlist: $(ECO_DIR)/6_final.v $(ECO_SRC)/design.json
	$(MAKE) saturation-bench-netlist SATURATION_NETLIST=$(ECO_DIR)/6_final.v \
	    SATURATION_TB=$(ECO_SRC)/tb/azdec_saturation_tb.sv SATURATION_DIR=$(ECO_DIR)_saturation

include eco/bench.mk

endif
