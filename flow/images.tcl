# ============================================================================
# images.tcl  --  layout picture, density and congestion maps
# ============================================================================

source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(FLOW_DIR)/4_place.def

set reports $::env(FLOW_DIR)/reports
file mkdir $reports

# One pixel is 1.5 um, which keeps the whole die in one picture
save_image -resolution 1.5 $reports/layout.png
save_image -resolution 1.5 -display_option {{Heat Maps/Placement Density} true} \
    $reports/density.png
save_image -resolution 1.5 -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} \
    $reports/congestion.png
