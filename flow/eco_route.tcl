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

# An ECO may keep the vias that land on pins of one layer inside the pin
# (ECO_PIN_VIA_LAYER), where an access via's enclosure would come too close
# to the cell's other shapes
set pin_vias {}
if {[info exists ::env(ECO_PIN_VIA_LAYER)] && $::env(ECO_PIN_VIA_LAYER) ne ""} {
    set pin_vias [list -via_in_pin_bottom_layer $::env(ECO_PIN_VIA_LAYER) \
                      -via_in_pin_top_layer $::env(ECO_PIN_VIA_LAYER)]
}
detailed_route -output_drc $reports/eco_route_drc.rpt \
    -bottom_routing_layer $signal_bottom -top_routing_layer $eco_top {*}$pin_vias -verbose 1

write_def $eco_dir/eco_routed_round.def
