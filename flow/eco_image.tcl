# ============================================================================
# eco_image.tcl  --  picture of the ECO's nets and spare clusters
# ============================================================================

source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(ECO_DIR)/6_final.def

# The change's nets and every spare cell, over the area of ECO_IMAGE_AREA
# (um): ECO 2's u_regs zone with the address taps by the register port
# unless it is set
set area {420 200 1060 840}
if {[info exists ::env(ECO_IMAGE_AREA)] && $::env(ECO_IMAGE_AREA) ne ""} { set area $::env(ECO_IMAGE_AREA) }
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
select -type Net -name "$::env(ECO_NET_PREFIX)*" -highlight 0
select -type Inst -name "spare_*" -highlight 1
save_image -area $area -resolution 0.5 $::env(ECO_DIR)/reports/eco_change.png
exit
