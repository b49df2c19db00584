# ============================================================================
# final_image.tcl  --  picture of the routed layout
# ============================================================================

source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(FLOW_DIR)/6_final.def

# About 1,150 pixels across the die, small enough for the README
save_image -resolution 2.5 $::env(FLOW_DIR)/reports/final.png
