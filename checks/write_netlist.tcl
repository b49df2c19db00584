# ============================================================================
# write_netlist.tcl  --  layout netlist for the project's own checks
# ============================================================================

source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_db $::env(CHECK_ODB)

write_verilog $::env(CHECK_NETLIST)
