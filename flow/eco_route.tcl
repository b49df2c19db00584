# ============================================================================
# eco_route.tcl  --  route of the ECO's touched nets alone
# ============================================================================

source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(ECO_HOLD_DEF)

set eco_dir $::env(ECO_DIR)
set reports $eco_dir/reports

# Every other net is a special net here, so its wires stand as they are.
# TopMetal1 carries the grid alone and stays out of the change's masks.
set eco_top Metal5
set_routing_layers -signal ${route_bottom}-${eco_top}
set_global_routing_layer_adjustment Metal2        0.30
set_global_routing_layer_adjustment Metal3        0.25
set_global_routing_layer_adjustment Metal4-Metal5 0.05
global_route -congestion_report_file $reports/eco_congestion.rpt -verbose

detailed_route -output_drc $reports/eco_route_drc.rpt \
    -bottom_routing_layer $signal_bottom -top_routing_layer $eco_top -verbose 1

write_def $eco_dir/eco_routed_round.def
