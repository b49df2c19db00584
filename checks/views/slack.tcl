# ============================================================================
# slack.tcl  --  worst slack of one mode and corner
# ============================================================================

source flow/settings.tcl

set corner $::env(CHECK_CORNER)
switch $corner {
    slow_1p08V_125C { set libs $slow_libs }
    typ_1p20V_25C   { set libs $typical_libs }
    fast_1p32V_m40C { set libs $fast_libs }
    default         { error "unknown corner $corner" }
}
foreach lib $libs { read_liberty $lib }

# The layout's database, or a netlist alone as a customer reads it
if {[info exists ::env(CHECK_ODB)] && $::env(CHECK_ODB) ne ""} {
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $sram_lef
    read_db $::env(CHECK_ODB)
} else {
    read_verilog $::env(CHECK_NETLIST)
    link_design azdec
}
read_spef $::env(CHECK_SPEF)

# The working SDCs read the tree flag, the hand-off copies ignore it
set ::clock_tree_built 1
puts "begin read_sdc"
read_sdc $::env(CHECK_SDC)
puts "end read_sdc"

set out [open $::env(CHECK_OUT) w]
puts $out [format "setup_wns %.4f" [worst_slack -max]]
puts $out [format "hold_wns %.4f"  [worst_slack -min]]
puts $out [format "setup_failing %d" [sta::endpoint_violation_count max]]
puts $out [format "hold_failing %d"  [sta::endpoint_violation_count min]]
close $out
report_checks -path_delay min_max -digits 4 > $::env(CHECK_OUT).paths
