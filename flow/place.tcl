# ============================================================================
# place.tcl  --  timing-driven placement, design repair, legalization
# ============================================================================

source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib $slow_libs { read_liberty $lib }
read_db $::env(FLOW_DIR)/3_pdn.odb
read_sdc $func_sdc
read_sdc $lead_sdc
source $::env(RC_SCRIPT)

set_dont_use $dont_use
set_routing_layers -signal ${route_bottom}-${signal_top} -clock ${route_bottom}-${signal_top}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -density $place_density

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# scan_en sits under case analysis in functional mode, and still needs its
# own buffer tree to reach every scan flop in shift.
estimate_parasitics -placement
repair_design -case_ports

puts "placed and repaired, before setup repair:"
report_worst_slack -max
report_tns

# Setup is repaired once ahead of the clock tree. Long nets such as the
# core reset, which reaches every flop across the die, otherwise keep the
# slow repeater chains that design repair left on them. The margin is kept
# for the routes: around the macro rows they cost the multipliers 0.2 to
# 0.4 ns, and with no margin the routed layout missed 5.714 ns by 0.205 ns on
# 25 endpoints, with it by 0.085 ns on 4 (runs 021 and 022).
set setup_margin 0.35
repair_timing -setup -setup_margin $setup_margin
report_design_area

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

# The spare clusters stood fixed at their grid points through global
# placement, and are legalized with the rest
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} { $inst setPlacementStatus PLACED }
}

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------

write_db  $::env(FLOW_DIR)/4_place.odb
write_def $::env(FLOW_DIR)/4_place.def
