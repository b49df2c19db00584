# ============================================================================
# views.mk  --  hand-off views of the macro and their checks
# ============================================================================

# The views are built from the routed folder VIEW_SOURCE_DIR (6_final.odb,
# 6_final.def and 6_final.v) and written under it. A folder other than the
# flow's own is taken as it stands, so no flow stage is started for it.
VIEW_SOURCE_DIR    ?= $(FLOW_DIR)
VIEWS_DIR          := $(VIEW_SOURCE_DIR)/views
VIEW_WORK_DIR      := $(VIEW_SOURCE_DIR)/views_work
VIEW_LOG_DIR       := $(VIEW_SOURCE_DIR)/logs
VIEW_MODES         := func func_175mhz shift
VIEW_SPEFS         := $(foreach corner,$(CORNERS),$(VIEWS_DIR)/azdec_$(corner).spef)
VIEW_LIBS          := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(CORNERS),$(VIEWS_DIR)/azdec_$(mode)_$(corner).lib))
VIEW_MODELS        := $(VIEW_LIBS) $(VIEWS_DIR)/azdec.lef $(VIEWS_DIR)/azdec.v
HANDOFF_SDCS       := $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/azdec_$(mode).sdc)
VIEW_SPARES        := $(VIEWS_DIR)/azdec_spares.txt
VIEW_CHECK_DIR      = $(CHECK_DIR)/views$(if $(filter $(FLOW_DIR),$(VIEW_SOURCE_DIR)),,_$(notdir $(VIEW_SOURCE_DIR)))
SIGNOFF_PARASITICS ?= build/signoff/azdec/parasitics
export VIEW_SOURCE_DIR NETLIST_EQUIV_CMD

.PHONY: views view-parasitics handoff-sdc check-views check-views-test check-views-parasitics \
        check-views-parasitics-test

views: $(VIEW_MODELS) handoff-sdc $(VIEW_SPARES)

# ----------------------------------------------------------------------------
# Parasitics and hand-off SDCs
# ----------------------------------------------------------------------------

$(VIEW_WORK_DIR)/stamps/view_parasitics: $(VIEW_SOURCE_DIR)/6_final.def FORCE
	$(call stamp,$@,$(VIEW_SOURCE_DIR)/6_final.def flow/views_parasitics.tcl flow/settings.tcl)

view-parasitics: $(VIEW_SPEFS)
$(VIEW_SPEFS) &: $(VIEW_WORK_DIR)/stamps/view_parasitics
	@mkdir -p $(VIEWS_DIR) $(VIEW_LOG_DIR)
	$(VIEW_CMD) flow/views_parasitics.tcl > $(VIEW_LOG_DIR)/8_views_parasitics.log 2>&1

handoff-sdc: $(HANDOFF_SDCS)
$(VIEWS_DIR)/azdec_%.sdc: constraints/azdec_%.sdc constraints/azdec_func_common.sdc flow/handoff_sdc.tcl \
                          flow/sdc_text.tcl $(VIEW_SPEFS)
	HANDOFF_MODE=$* $(PNR_CMD) flow/handoff_sdc.tcl > $(VIEW_LOG_DIR)/8_handoff_$*.log 2>&1

# ----------------------------------------------------------------------------
# Abstract, timing models and netlist
# ----------------------------------------------------------------------------

$(VIEW_WORK_DIR)/stamps/views: $(VIEW_SOURCE_DIR)/6_final.odb FORCE
	$(call stamp,$@,$(VIEW_SOURCE_DIR)/6_final.odb flow/views.tcl flow/sdc_text.tcl $(SCENE_FILES) \
	    constraints/azdec_func.sdc)

# One session for each mode and corner, one at a time. Models left by an
# earlier naming are removed so that the folder holds only current views.
$(VIEW_MODELS) &: $(VIEW_WORK_DIR)/stamps/views $(VIEW_SPEFS)
	@mkdir -p $(VIEWS_DIR) $(VIEW_LOG_DIR)
	rm -f $(VIEWS_DIR)/*.lib
	for mode in $(VIEW_MODES); do \
	    for corner in $(CORNERS); do \
	        VIEW_MODE=$$mode VIEW_CORNER=$$corner $(PNR_CMD) flow/views.tcl \
	            > $(VIEW_LOG_DIR)/8_views_$${mode}_$$corner.log 2>&1 || exit 1; \
	    done; \
	done

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

$(VIEW_SPARES): $(VIEW_SOURCE_DIR)/6_final.def flow/spare_list.py
	@mkdir -p $(VIEWS_DIR)
	python3 flow/spare_list.py --out $@ $(VIEW_SOURCE_DIR)/6_final.def

# ----------------------------------------------------------------------------
# View checks
# ----------------------------------------------------------------------------

# The checks read the views that exist and never build them
VIEW_CHECKS := check-views-lef check-views-liberty check-views-netlist check-views-sdc check-views-spares
.PHONY: $(VIEW_CHECKS) $(VIEW_CHECKS:%=%-test)

check-views: $(VIEW_CHECKS)
check-views-test: $(VIEW_CHECKS:%=%-test)

check-views-lef:
	checks/views/lef $(VIEWS_DIR)/azdec.lef $(VIEW_SOURCE_DIR)/6_final.def

check-views-liberty:
	checks/views/liberty --work $(VIEW_CHECK_DIR)/liberty $(VIEWS_DIR) $(VIEW_SOURCE_DIR)/6_final.odb \
	    $(VIEW_WORK_DIR)

check-views-netlist:
	checks/views/netlist --work $(VIEW_CHECK_DIR)/netlist $(VIEWS_DIR)/azdec.v $(VIEW_SOURCE_DIR)/6_final.v

check-views-sdc:
	checks/views/sdc --work $(VIEW_CHECK_DIR)/sdc $(VIEWS_DIR) $(VIEW_SOURCE_DIR)/6_final.odb

check-views-spares:
	checks/views/spares $(VIEW_SPARES) $(VIEW_SOURCE_DIR)/6_final.def

# A moved pin, a short setup arc in each mode, a changed gate, a misspelt
# port, and a moved or a dropped spare cell must fail
check-views-lef-test:
	checks/views/lef --self-test --work $(VIEW_CHECK_DIR)/lef_test $(VIEWS_DIR)/azdec.lef \
	    $(VIEW_SOURCE_DIR)/6_final.def

check-views-liberty-test:
	checks/views/liberty --self-test --work $(VIEW_CHECK_DIR)/liberty_test $(VIEWS_DIR) \
	    $(VIEW_SOURCE_DIR)/6_final.odb $(VIEW_WORK_DIR)

check-views-netlist-test:
	checks/views/netlist --self-test --work $(VIEW_CHECK_DIR)/netlist_test $(VIEWS_DIR)/azdec.v \
	    $(VIEW_SOURCE_DIR)/6_final.v

check-views-sdc-test:
	checks/views/sdc --self-test --work $(VIEW_CHECK_DIR)/sdc_test $(VIEWS_DIR) $(VIEW_SOURCE_DIR)/6_final.odb

check-views-spares-test:
	checks/views/spares --self-test --work $(VIEW_CHECK_DIR)/spares_test $(VIEW_SPARES) \
	    $(VIEW_SOURCE_DIR)/6_final.def

# Needs the parasitics of a sign-off run on the same layout
check-views-parasitics:
	checks/views/parasitics --work $(VIEW_CHECK_DIR)/parasitics $(VIEWS_DIR) $(SIGNOFF_PARASITICS) \
	    $(VIEW_SOURCE_DIR)/6_final.odb

# The slow view at nominal capacitance must fail
check-views-parasitics-test:
	checks/views/parasitics --self-test --work $(VIEW_CHECK_DIR)/parasitics_test $(VIEWS_DIR) \
	    $(SIGNOFF_PARASITICS) $(VIEW_SOURCE_DIR)/6_final.odb
