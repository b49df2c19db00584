# ============================================================================
# Makefile  --  azdec implementation flow
# ============================================================================

FLOW_DIR  ?= build/flow
ECO_DIR   ?= build/eco
RTL_FILES ?= $(sort $(wildcard rtl/*.v))

# Technology and cell views are the router's platform copies, which the
# sign-off reads too. The SRAM views come from the kit.
PLATFORM  := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT       := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM      := RM_IHPSG13_2P_256x32_c2_bm_bist

export FLOW_DIR RTL_FILES
export TOP             := azdec
export TECH_LEF        := $(PLATFORM)/lef/sg13g2_tech.lef
export CELL_LEF        := $(PLATFORM)/lef/sg13g2_stdcell.lef
export SRAM_LEF        := $(KIT)/sg13g2_sram/lef/$(SRAM).lef
export SLOW_CELL_LIB   := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export SLOW_SRAM_LIB   := $(KIT)/sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib
export TYP_CELL_LIB    := $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
export TYP_SRAM_LIB    := $(KIT)/sg13g2_sram/lib/$(SRAM)_typ_1p20V_25C.lib
export FAST_CELL_LIB   := $(PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
export FAST_SRAM_LIB   := $(KIT)/sg13g2_sram/lib/$(SRAM)_fast_1p32V_m55C.lib
export RCX_RULES       := $(PLATFORM)/rcx_patterns.rules
export RC_SCRIPT       := $(PLATFORM)/setRC.tcl
# The layout is built at the faster grade (175 MHz) and signed off at both
export FUNC_SDC        := constraints/azdec_func_175mhz.sdc
export SHIFT_SDC       := constraints/azdec_shift.sdc
export LEAD_SDC        := constraints/azdec_sram_lead.sdc
FUNC_SDC_FILES         := $(FUNC_SDC) constraints/azdec_func_common.sdc $(LEAD_SDC)
export SYNTH_SDC       := $(FUNC_SDC) $(LEAD_SDC)
export SIGNOFF_SDC_DIR := /opt/signoff
export SYNTH_NETLIST   := $(FLOW_DIR)/synth/azdec.v
export NETLIST         := $(SYNTH_NETLIST)

include tools/tools.mk
export SYNTH_THREADS

.PHONY: all synth floorplan scan pdn place report cts route gds views signoff signoff-release images check decap-trial spare-find-test \
        check-floorplan-test clean FORCE
.DELETE_ON_ERROR:

all: report check images

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp is rewritten only when the content of its inputs changes, so a
# stage reruns after a real edit and not after a touch or a fresh checkout.
# Each make writes its own temporary file, because the release run's makes
# side by side check the same stamps.
define stamp
	@mkdir -p $(dir $(1)); new=$(1).new.$$$$; cat $(2) | sha256sum > $$new; \
	if cmp -s $$new $(1); then rm $$new; else mv $$new $(1); fi
endef

SCENE_FILES = flow/settings.tcl flow/scenes.tcl $(PNR_HOOKS) $(FUNC_SDC_FILES) $(SHIFT_SDC)

$(FLOW_DIR)/stamps/synth: FORCE
	$(call stamp,$@,$(RTL_FILES) $(FUNC_SDC_FILES) $(SYNTH_SCRIPT) tools/tools.mk)
$(FLOW_DIR)/stamps/floorplan: $(SYNTH_NETLIST) FORCE
	$(call stamp,$@,$(SYNTH_NETLIST) flow/floorplan.tcl flow/pin_map.tcl flow/settings.tcl $(FUNC_SDC_FILES))
$(FLOW_DIR)/stamps/scan: $(FLOW_DIR)/1_floorplan.odb FORCE
	$(call stamp,$@,$(FLOW_DIR)/1_floorplan.odb flow/scan.tcl flow/spares.tcl flow/settings.tcl)
$(FLOW_DIR)/stamps/pdn: $(FLOW_DIR)/2_scan.odb FORCE
	$(call stamp,$@,$(FLOW_DIR)/2_scan.odb flow/pdn.tcl flow/settings.tcl)
$(FLOW_DIR)/stamps/place: $(FLOW_DIR)/3_pdn.odb FORCE
	$(call stamp,$@,$(FLOW_DIR)/3_pdn.odb flow/place.tcl flow/settings.tcl $(FUNC_SDC_FILES))
$(FLOW_DIR)/stamps/report: $(FLOW_DIR)/4_place.odb FORCE
	$(call stamp,$@,$(FLOW_DIR)/4_place.odb flow/report.tcl flow/settings.tcl $(FUNC_SDC_FILES))
$(FLOW_DIR)/stamps/cts: $(FLOW_DIR)/4_place.odb FORCE
	$(call stamp,$@,$(FLOW_DIR)/4_place.odb flow/cts.tcl $(SCENE_FILES))
$(FLOW_DIR)/stamps/route: $(FLOW_DIR)/5_cts.odb FORCE
	$(call stamp,$@,$(FLOW_DIR)/5_cts.odb flow/route.tcl $(SCENE_FILES))
$(FLOW_DIR)/stamps/finish: $(FLOW_DIR)/6_route.odb FORCE
	$(call stamp,$@,$(FLOW_DIR)/6_route.odb flow/finish.tcl $(SCENE_FILES))
$(FLOW_DIR)/stamps/gds: $(FLOW_DIR)/6_final.def FORCE
	$(call stamp,$@,$(FLOW_DIR)/6_final.def flow/gds.py)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(SYNTH_NETLIST)
$(SYNTH_NETLIST): $(FLOW_DIR)/stamps/synth
	@mkdir -p $(dir $@) $(FLOW_DIR)/logs
	$(SYNTH_CMD) > $(FLOW_DIR)/logs/synth.log 2>&1
	python3 flow/unit_report.py $@ $(CELL_LEF) $(SRAM_LEF) > $(FLOW_DIR)/synth/units.rpt

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

floorplan: $(FLOW_DIR)/1_floorplan.odb
$(FLOW_DIR)/1_floorplan.odb: $(FLOW_DIR)/stamps/floorplan
	@mkdir -p $(FLOW_DIR)/logs
	$(PNR_CMD) flow/floorplan.tcl > $(FLOW_DIR)/logs/1_floorplan.log 2>&1

scan: $(FLOW_DIR)/2_scan.odb
$(FLOW_DIR)/2_scan.odb: $(FLOW_DIR)/stamps/scan
	$(PNR_CMD) flow/scan.tcl > $(FLOW_DIR)/logs/2_scan.log 2>&1

pdn: $(FLOW_DIR)/3_pdn.odb
$(FLOW_DIR)/3_pdn.odb: $(FLOW_DIR)/stamps/pdn
	$(PNR_CMD) flow/pdn.tcl > $(FLOW_DIR)/logs/3_pdn.log 2>&1

place: $(FLOW_DIR)/4_place.odb
$(FLOW_DIR)/4_place.odb: $(FLOW_DIR)/stamps/place
	$(PNR_CMD) flow/place.tcl > $(FLOW_DIR)/logs/4_place.log 2>&1

cts: $(FLOW_DIR)/5_cts.odb
$(FLOW_DIR)/5_cts.odb: $(FLOW_DIR)/stamps/cts
	$(PNR_CMD) flow/cts.tcl > $(FLOW_DIR)/logs/5_cts.log 2>&1

route: $(FLOW_DIR)/6_final.odb
$(FLOW_DIR)/6_route.odb: $(FLOW_DIR)/stamps/route
	$(PNR_CMD) flow/route.tcl > $(FLOW_DIR)/logs/6_route.log 2>&1

# The slew ECO on the routed database, fill and the final reports
$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/stamps/finish
	$(PNR_CMD) flow/finish.tcl > $(FLOW_DIR)/logs/6_finish.log 2>&1

$(FLOW_DIR)/6_final.def: $(FLOW_DIR)/6_final.odb

# ----------------------------------------------------------------------------
# GDS and hand-off views
# ----------------------------------------------------------------------------

PYTHON     ?= $(or $(PYTHON_EXE),python3)
CELL_GDS   := $(PLATFORM)/gds/sg13g2_stdcell.gds
SRAM_GDS   := $(KIT)/sg13g2_sram/gds/$(SRAM).gds
LAYER_MAP  := $(PLATFORM)/sg13g2.map
CORNERS    := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

include flow/views.mk

gds: $(FLOW_DIR)/azdec.gds
$(FLOW_DIR)/azdec.gds: $(FLOW_DIR)/stamps/gds
	$(PYTHON) flow/gds.py $(FLOW_DIR)/6_final.def $@ --lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) \
	    --cells $(CELL_GDS) $(SRAM_GDS) --map $(LAYER_MAP) > $(FLOW_DIR)/logs/7_gds.log 2>&1

# The ECO stage's search for a free spare of each master, on the routed
# layout: each is found, and once taken, another is found
spare-find-test: $(FLOW_DIR)/6_final.odb
	$(PNR_CMD) flow/spare_find_test.tcl > $(FLOW_DIR)/reports/spare_find_test.log 2>&1; \
	    status=$$?; grep -E '^(FAIL|spare search: [0-9])' $(FLOW_DIR)/reports/spare_find_test.log; exit $$status

# DRC of the decap fill, run once before the finish stage took it (run
# 028): a routed database (DECAP_SOURCE_DIR, taken as it stands unless it
# is the flow's own) is finished again, and the sign-off's DRC runs on it
# alone
DECAP_SOURCE_DIR ?= $(FLOW_DIR)
DECAP_DIR        := build/decap
decap-trial: $(if $(filter $(FLOW_DIR),$(DECAP_SOURCE_DIR)),$(FLOW_DIR)/6_route.odb)
	@mkdir -p $(DECAP_DIR)/logs
	cp $(DECAP_SOURCE_DIR)/6_route.odb $(DECAP_DIR)/6_route.odb
	FLOW_DIR=$(DECAP_DIR) $(PNR_CMD) flow/finish.tcl > $(DECAP_DIR)/logs/6_finish.log 2>&1
	$(PYTHON) flow/gds.py $(DECAP_DIR)/6_final.def $(DECAP_DIR)/azdec.gds --lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) \
	    --cells $(CELL_GDS) $(SRAM_GDS) --map $(LAYER_MAP) > $(DECAP_DIR)/logs/7_gds.log 2>&1
	signoff run signoff/azdec_decap_drc.toml --only drc --out build/decap_drc > $(DECAP_DIR)/drc.log 2>&1; \
	    status=$$?; tail -n 8 $(DECAP_DIR)/drc.log; exit $$status

# Design file of the 175 MHz grade, whose clk_core period the sign-off
# passes to every bench run
GRADE_DESIGN := build/grades/design_175mhz.json
grades: $(GRADE_DESIGN)
$(GRADE_DESIGN): design.json scripts/grade_design.py
	@mkdir -p $(dir $@)
	python3 scripts/grade_design.py design.json 5.714 $@

# The sign-off command on the one layout at both grades: azdec at 155 MHz
# under the requirements' limits, azdec_175mhz at 175 MHz under its own.
# Each is followed by the project's own checks and the drop estimate at
# that grade, with the grade's SDC and the power of its sign-off run. A
# whole sign-off of one configuration took 17 minutes at 10 jobs (run
# 012); its largest process held 11.7 GB and it fitted the 48 GB machine.
# SIGNOFF_FLAGS takes --record after a change that moves the main figures,
# and signoff-release applies the release bars, under which nothing may be
# open, and runs the saturation bench on the final netlist (about an hour).
SIGNOFF_JOBS  ?= 10
SIGNOFF_FLAGS ?=
GRADE_CHECKS_155 = CHECK_DIR=build/checks_155mhz CHECK_FUNC_SDC=constraints/azdec_func.sdc \
                   IR_DIR=build/ir_155mhz IR_POWER=build/signoff/azdec/power/instances.tsv
GRADE_CHECKS_175 = CHECK_DIR=build/checks_175mhz CHECK_FUNC_SDC=constraints/azdec_func_175mhz.sdc \
                   IR_DIR=build/ir_175mhz IR_POWER=build/signoff/azdec_175mhz/power/instances.tsv

.PHONY: grades signoff-155mhz signoff-175mhz signoff-eco2-155mhz signoff-eco2-175mhz \
        signoff-eco3-155mhz signoff-eco3-175mhz
signoff: signoff-155mhz signoff-175mhz signoff-eco2-155mhz signoff-eco2-175mhz \
         signoff-eco3-155mhz signoff-eco3-175mhz

# One configuration's whole sign-off, then its own checks: $(1) names the
# configuration and $(2) the make targets and variables of the checks
define signoff_then_checks
	status=0; \
	signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k $(2) || status=1; \
	exit $$status
endef

signoff-155mhz: $(FLOW_DIR)/azdec.gds
	$(call signoff_then_checks,azdec,checks ir-estimate $(GRADE_CHECKS_155))

signoff-175mhz: $(FLOW_DIR)/azdec.gds $(GRADE_DESIGN)
	$(call signoff_then_checks,azdec_175mhz,checks ir-estimate $(GRADE_CHECKS_175))

# Release 2.2: ECO 2 on release 2.1's layout, signed off at both grades
# with the patched benches, followed by the project's checks on its layout
signoff-eco2-155mhz: eco-route-all
	$(call signoff_then_checks,azdec_eco2,eco-checks-155mhz)

signoff-eco2-175mhz: eco-route-all
	$(call signoff_then_checks,azdec_eco2_175mhz,eco-checks-175mhz)

# Release 2.3: ECO 3 on release 2.2's layout, in the same way
signoff-eco3-155mhz: eco3-route-all
	$(call signoff_then_checks,azdec_eco3,eco3-checks-155mhz)

signoff-eco3-175mhz: eco3-route-all
	$(call signoff_then_checks,azdec_eco3_175mhz,eco3-checks-175mhz)

# A release first checks that the build folder's disk holds the run (a
# full disk stops the run part way with errors that hide the cause)
RELEASE_MIN_FREE_GB ?= 30
.PHONY: release-disk
release-disk:
	@mkdir -p build
	python3 checks/disk_free.py --path build --min-gb $(RELEASE_MIN_FREE_GB)

# The release's configurations run one after the other, and the saturation
# bench on its final netlist beside them. Release 2.3 is ECO 3's layout at
# both grades; releases 2.1 and 2.2 were signed off at commit 552bb40, and
# RELEASE_SIGNOFFS and RELEASE_BENCHES can name them again.
RELEASE_SIGNOFFS ?= signoff-eco3-155mhz signoff-eco3-175mhz
RELEASE_BENCHES  ?= eco3-saturation-bench-netlist
signoff-release: release-disk
	$(MAKE) $(FLOW_DIR)/azdec.gds $(GRADE_DESIGN)
	$(MAKE) eco-route-all
	$(MAKE) eco3-route-all
	$(MAKE) -k -j 3 signoff-all-release $(RELEASE_BENCHES)

# Power at each grade and corner: the sign-off's power check on a copy of
# each grade's configuration with the corner set, then one table
POWER_DIR     ?= build/power
POWER_GRADES  ?= azdec azdec_175mhz
POWER_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
POWER_RUNS    := $(foreach grade,$(POWER_GRADES),$(foreach corner,$(POWER_CORNERS),$(grade)@$(corner)))
.PHONY: power-corners $(POWER_RUNS:%=power-%)
power-corners: $(POWER_RUNS:%=power-%)
	python3 scripts/power_table.py $(POWER_DIR) $(POWER_RUNS)

$(POWER_RUNS:%=power-%): power-%: $(FLOW_DIR)/azdec.gds $(GRADE_DESIGN)
	@mkdir -p $(POWER_DIR)
	run=$(subst @,_,$*); \
	printf 'include = ["signoff/%s.toml"]\n\n[power]\ncorner = "%s"\n' \
	    $(firstword $(subst @, ,$*)) $(lastword $(subst @, ,$*)) > $(POWER_DIR)/$$run.toml; \
	signoff run $(POWER_DIR)/$$run.toml -j 2 --only power --out $(POWER_DIR)/$$run > $(POWER_DIR)/$$run.log 2>&1; \
	status=$$?; tail -n 3 $(POWER_DIR)/$$run.log; exit $$status

.PHONY: signoff-all-release
signoff-all-release:
	status=0; \
	for run in $(RELEASE_SIGNOFFS); do \
	    $(MAKE) -k $$run SIGNOFF_FLAGS=--release || status=1; \
	done; \
	exit $$status

report: $(FLOW_DIR)/reports/timing.rpt
$(FLOW_DIR)/reports/timing.rpt: $(FLOW_DIR)/stamps/report
	@mkdir -p $(FLOW_DIR)/reports
	$(PNR_CMD) flow/report.tcl > $(FLOW_DIR)/logs/5_report.log 2>&1

# ----------------------------------------------------------------------------
# Pictures and checks
# ----------------------------------------------------------------------------

images: $(FLOW_DIR)/reports/layout.png
$(FLOW_DIR)/reports/layout.png: $(FLOW_DIR)/4_place.odb flow/images.tcl
	@mkdir -p $(FLOW_DIR)/reports
	$(VIEW_CMD) flow/images.tcl > $(FLOW_DIR)/logs/images.log 2>&1

final-image: $(FLOW_DIR)/reports/final.png
$(FLOW_DIR)/reports/final.png: $(FLOW_DIR)/6_final.def flow/final_image.tcl
	@mkdir -p $(FLOW_DIR)/reports
	$(VIEW_CMD) flow/final_image.tcl > $(FLOW_DIR)/logs/final_image.log 2>&1

check: $(FLOW_DIR)/4_place.def $(FLOW_DIR)/4_place.dont_touch
	python3 flow/check_floorplan.py --dont-touch $(FLOW_DIR)/4_place.dont_touch $(FLOW_DIR)/4_place.def

# A turned macro, a zone short of spare clusters, a miswired spare gate and
# a spare gate without dont_touch must each fail the check
check-floorplan-test: $(FLOW_DIR)/4_place.def $(FLOW_DIR)/4_place.dont_touch
	python3 flow/check_floorplan.py --self-test --dont-touch $(FLOW_DIR)/4_place.dont_touch $(FLOW_DIR)/4_place.def

# The same check after the clock tree, where the spare flops hang on leaves
.PHONY: check-final
check-final: $(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.dont_touch
	python3 flow/check_floorplan.py --routed --dont-touch $(FLOW_DIR)/6_final.dont_touch $(FLOW_DIR)/6_final.def

$(FLOW_DIR)/4_place.def: $(FLOW_DIR)/4_place.odb

# The DEF does not carry dont_touch, so the flagged instances are listed
# from the database
$(FLOW_DIR)/%.dont_touch: $(FLOW_DIR)/%.odb flow/dont_touch.tcl
	DONT_TOUCH_ODB=$< DONT_TOUCH_LIST=$@ $(PNR_CMD) flow/dont_touch.tcl > $(FLOW_DIR)/logs/$*_dont_touch.log 2>&1

# Placement density of the macro channels and the other regions, against
# the 80% that routed clean in release 1.0's channels; a bound of 10% must
# fail
CHANNEL_MAX := 80
.PHONY: channel-density channel-density-test
channel-density: $(FLOW_DIR)/4_place.def
	python3 flow/channel_density.py --max $(CHANNEL_MAX) $(FLOW_DIR)/4_place.def

channel-density-test: $(FLOW_DIR)/4_place.def
	! python3 flow/channel_density.py --max 10 $(FLOW_DIR)/4_place.def > $(FLOW_DIR)/reports/channel_density_test.log
	grep -q 'FAIL: channel density: .* channel at .* is over 10.0%' $(FLOW_DIR)/reports/channel_density_test.log

# ----------------------------------------------------------------------------
# Project checks
# ----------------------------------------------------------------------------

# The checks take the routed layout once it exists, else the placed one,
# and never start a flow stage themselves. The placed layout has no netlist
# of its own, so one is written from its database.
CHECK_DIR       ?= build/checks
CHECK_STAGE     ?= $(if $(wildcard $(FLOW_DIR)/6_final.odb),6_final,4_place)
CHECK_DEF       := $(FLOW_DIR)/$(CHECK_STAGE).def
ifeq ($(CHECK_STAGE),6_final)
CHECK_NETLIST   := $(FLOW_DIR)/6_final.v
CHECK_SPEF      := --spef-slow $(FLOW_DIR)/6_final_slow.spef --spef-fast $(FLOW_DIR)/6_final_fast.spef
else
CHECK_NETLIST   := $(CHECK_DIR)/$(CHECK_STAGE).v
CHECK_SPEF      :=
endif
export SIM_CMD CHECK_PNR_CMD

.PHONY: checks check-scan check-scan-test check-xprop check-xprop-test check-timing check-timing-test check-targets

checks: check-scan check-scan-test check-xprop check-xprop-test check-timing check-timing-test check-targets

$(CHECK_DIR)/%.v: FORCE
	@mkdir -p $(CHECK_DIR)
	CHECK_ODB=$(FLOW_DIR)/$*.odb CHECK_NETLIST=$@ \
	    $(CHECK_PNR_CMD) checks/write_netlist.tcl > $(CHECK_DIR)/write_netlist.log 2>&1

check-scan: $(CHECK_NETLIST)
	checks/scan_shift $(CHECK_DEF) $(CHECK_NETLIST)

# Chain 5 with one flop bypassed must fail, and no other chain
check-scan-test: $(CHECK_NETLIST)
	checks/scan_shift --self-test 5 --work $(CHECK_DIR)/scan_shift_test $(CHECK_DEF) $(CHECK_NETLIST)

# XPROP_ARGS names another design file, identifier and work folder
XPROP_ARGS ?=
check-xprop: $(CHECK_NETLIST)
	checks/xprop --netlist $(CHECK_NETLIST) $(XPROP_ARGS)

# An output register left without reset must show an unknown valid
check-xprop-test:
	checks/xprop --self-test --work $(CHECK_DIR)/xprop_test

# CHECK_FUNC_SDC names the grade's functional SDC (default: the flow's)
CHECK_FUNC_SDC ?= $(FUNC_SDC)
check-timing:
	FUNC_SDC=$(CHECK_FUNC_SDC) checks/timing --work $(CHECK_DIR)/timing $(CHECK_SPEF) $(CHECK_DEF)

# A floor of 5 ns on the SRAM clock lead must fail, and so must ceilings of
# 0.5 ns at the slow corner and 0.1 ns at the fast one, each with its own
# message
check-timing-test:
	@mkdir -p $(CHECK_DIR)
	! FUNC_SDC=$(CHECK_FUNC_SDC) TIMING_SRAM_LEAD_MIN=5 checks/timing --work $(CHECK_DIR)/timing_test \
	    $(CHECK_SPEF) $(CHECK_DEF) > $(CHECK_DIR)/timing_test.log 2>&1
	grep -q 'FAIL: timing: SRAM clock lead under 5.0 ns' $(CHECK_DIR)/timing_test.log
	! FUNC_SDC=$(CHECK_FUNC_SDC) TIMING_SRAM_LEAD_MAX=0.5 TIMING_SRAM_LEAD_FAST_MAX=0.1 checks/timing \
	    --work $(CHECK_DIR)/timing_test_ceiling $(CHECK_SPEF) $(CHECK_DEF) > $(CHECK_DIR)/timing_test_ceiling.log 2>&1
	grep -q 'FAIL: timing: SRAM clock lead over 0.5 ns at the slow corner' $(CHECK_DIR)/timing_test_ceiling.log
	grep -q 'FAIL: timing: SRAM clock lead over 0.1 ns at the fast corner' $(CHECK_DIR)/timing_test_ceiling.log
	@echo "PASS: timing self-test: a 5 ns floor and ceilings of 0.5 and 0.1 ns on the SRAM lead fail"

# The floorplan check reads the placed layout, before fill
check-targets: $(FLOW_DIR)/4_place.dont_touch
	checks/targets --placed $(FLOW_DIR)/4_place.def --dont-touch $(FLOW_DIR)/4_place.dont_touch $(CHECK_DEF)

clean:
	rm -rf $(FLOW_DIR)

FORCE:

include tb/reset.mk
include flow/ir.mk
include checks/timing_summary.mk

# Proofs of the lost-reset mutants (about 18 minutes on four cores), and the
# slow-clock run against a stuck reset synchronizer
export MUTANT_PROOF_CMD
.PHONY: mutant-proofs slow-core-check
mutant-proofs:
	checks/mutant_proofs/run_proofs.sh build/mutant_proofs

slow-core-check:
	checks/mutant_proofs/slow_core_bench.py --work build/mutant_proofs/slow_core

include eco/eco.mk
include eco/eco3.mk
include tb/saturation.mk
include checks/route_markers.mk
include ci/ci.mk
