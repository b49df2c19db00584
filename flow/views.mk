# ============================================================================
# views.mk  --  hand-off views of the macro and their checks
# ============================================================================

VIEWS_DIR          := $(FLOW_DIR)/views
VIEW_SPEFS         := $(foreach corner,$(CORNERS),$(VIEWS_DIR)/azdec_$(corner).spef)
HANDOFF_SDCS       := $(VIEWS_DIR)/azdec_func.sdc $(VIEWS_DIR)/azdec_shift.sdc
VIEW_CHECK_DIR      = $(CHECK_DIR)/views
SIGNOFF_PARASITICS ?= build/signoff/azdec/parasitics
export NETLIST_EQUIV_CMD

.PHONY: view-parasitics handoff-sdc check-views check-views-test check-views-parasitics \
        check-views-parasitics-test

# ----------------------------------------------------------------------------
# Parasitics and hand-off SDCs
# ----------------------------------------------------------------------------

$(FLOW_DIR)/stamps/view_parasitics: $(FLOW_DIR)/6_final.def FORCE
	$(call stamp,$@,$(FLOW_DIR)/6_final.def flow/views_parasitics.tcl flow/settings.tcl)

view-parasitics: $(VIEW_SPEFS)
$(VIEW_SPEFS) &: $(FLOW_DIR)/stamps/view_parasitics
	@mkdir -p $(VIEWS_DIR) $(FLOW_DIR)/logs
	$(VIEW_CMD) flow/views_parasitics.tcl > $(FLOW_DIR)/logs/8_views_parasitics.log 2>&1

handoff-sdc: $(HANDOFF_SDCS)
$(VIEWS_DIR)/azdec_%.sdc: constraints/azdec_%.sdc flow/handoff_sdc.tcl $(VIEW_SPEFS)
	HANDOFF_MODE=$* $(PNR_CMD) flow/handoff_sdc.tcl > $(FLOW_DIR)/logs/8_handoff_$*.log 2>&1

# ----------------------------------------------------------------------------
# View checks
# ----------------------------------------------------------------------------

# The checks read the views that exist and never build them
VIEW_CHECKS := check-views-lef check-views-liberty check-views-netlist check-views-sdc
.PHONY: $(VIEW_CHECKS) $(VIEW_CHECKS:%=%-test)

check-views: $(VIEW_CHECKS)
check-views-test: $(VIEW_CHECKS:%=%-test)

check-views-lef:
	checks/views/lef $(VIEWS_DIR)/azdec.lef $(FLOW_DIR)/6_final.def

check-views-liberty:
	checks/views/liberty --work $(VIEW_CHECK_DIR)/liberty $(VIEWS_DIR) $(FLOW_DIR)/6_final.odb \
	    $(FLOW_DIR)/views_work/azdec_func_model.sdc

check-views-netlist:
	checks/views/netlist --work $(VIEW_CHECK_DIR)/netlist $(VIEWS_DIR)/azdec.v $(FLOW_DIR)/6_final.v

check-views-sdc:
	checks/views/sdc --work $(VIEW_CHECK_DIR)/sdc $(VIEWS_DIR) $(FLOW_DIR)/6_final.odb

# A moved pin, a short setup arc, a changed gate and a misspelt port must fail
check-views-lef-test:
	checks/views/lef --self-test --work $(VIEW_CHECK_DIR)/lef_test $(VIEWS_DIR)/azdec.lef $(FLOW_DIR)/6_final.def

check-views-liberty-test:
	checks/views/liberty --self-test --work $(VIEW_CHECK_DIR)/liberty_test $(VIEWS_DIR) \
	    $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/views_work/azdec_func_model.sdc

check-views-netlist-test:
	checks/views/netlist --self-test --work $(VIEW_CHECK_DIR)/netlist_test $(VIEWS_DIR)/azdec.v $(FLOW_DIR)/6_final.v

check-views-sdc-test:
	checks/views/sdc --self-test --work $(VIEW_CHECK_DIR)/sdc_test $(VIEWS_DIR) $(FLOW_DIR)/6_final.odb

# Needs the parasitics of a sign-off run on the same layout
check-views-parasitics:
	checks/views/parasitics --work $(VIEW_CHECK_DIR)/parasitics $(VIEWS_DIR) $(SIGNOFF_PARASITICS) \
	    $(FLOW_DIR)/6_final.odb

# The slow view at nominal capacitance must fail
check-views-parasitics-test:
	checks/views/parasitics --self-test --work $(VIEW_CHECK_DIR)/parasitics_test $(VIEWS_DIR) \
	    $(SIGNOFF_PARASITICS) $(FLOW_DIR)/6_final.odb
