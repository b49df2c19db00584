# ============================================================================
# route_check.tcl  --  router's rule and wiring check of a routed database
# ============================================================================

source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_db $::env(ROUTE_ODB)

# Rules on the whole database as one window
drt::check_drc -output_file $::env(ROUTE_DRC_OUT)

# Loops, opens and dead ends, every one listed between the two lines
puts "begin wiring faults"
set faults [check_wiring -verbose]
puts "end wiring faults $faults"
