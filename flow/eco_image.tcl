# ============================================================================
# eco_image.tcl  --  picture of the ECO's nets and spare clusters
# ============================================================================

source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(ECO_DIR)/6_final.def

# The change's nets and every spare cell, over the u_regs zone and the
# address taps by the register port
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
select -type Net -name "$::env(ECO_NET_PREFIX)*" -highlight 0
select -type Inst -name "spare_*" -highlight 1
save_image -area {420 200 1060 840} -resolution 0.5 $::env(ECO_DIR)/reports/eco_change.png
exit
