# ============================================================================
# route.tcl  --  global and detailed routing, antennas, fill
# ============================================================================

source flow/settings.tcl

foreach lib [concat $slow_libs $fast_libs] { read_liberty $lib }
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_db $::env(FLOW_DIR)/5_cts.odb
set ::clock_tree_built 1
source flow/scenes.tcl

set reports $::env(FLOW_DIR)/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

# Metal2 carries the pin access of every row and Metal3 most local wiring,
# so both are kept under their track count. TopMetal1 is the only layer
# that crosses an SRAM row upright (the macros block Metal1 to Metal4), and
# gets every track that its straps leave.
set_global_routing_layer_adjustment Metal2        0.30
set_global_routing_layer_adjustment Metal3        0.25
set_global_routing_layer_adjustment Metal4-Metal5 0.05
set_global_routing_layer_adjustment TopMetal1     0.0

global_route -congestion_report_file $reports/congestion.rpt -verbose

estimate_parasitics -global_routing
puts "global route, before repair:"
report_worst_slack -max
report_worst_slack -min
report_tns

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

set hold_margin 0.10

global_route -start_incremental
repair_design
repair_timing -setup {*}[pnr_global_route_setup_options]
repair_timing -hold -hold_margin $hold_margin
buffer_bare_inputs sg13g2_buf_4
detailed_placement
global_route -end_incremental

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

set antenna_diode  sg13g2_antennanp
set antenna_margin 30

global_route -start_incremental
repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_placement
global_route -end_incremental
check_placement -verbose

estimate_parasitics -global_routing
puts "global route, after repair:"
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $::env(FLOW_DIR)/6_global.odb

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

set route_layers [list -bottom_routing_layer $signal_bottom -top_routing_layer $signal_top]
detailed_route -output_drc $reports/route_drc.rpt {*}$route_layers -verbose 1

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------

# Detailed routes take some nets around an SRAM row where the global route
# went over it, and these are buffered and resized on extracted wires.
pnr_routed_repair $rcx_rules $route_layers

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------

write_db $::env(FLOW_DIR)/6_route.odb
