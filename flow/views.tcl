# ============================================================================
# views.tcl  --  abstract, timing model and netlist of one corner
# ============================================================================

source flow/settings.tcl

set corner $::env(VIEW_CORNER)
set views  $::env(FLOW_DIR)/views
set work   $::env(FLOW_DIR)/views_work
file mkdir $views $work

# Each corner's model is written in a session that holds that corner alone,
# because with several loaded the fast model took the slow clock-to-output.
switch $corner {
    slow_1p08V_125C { set libs $slow_libs }
    typ_1p20V_25C   { set libs $typical_libs }
    fast_1p32V_m40C { set libs $fast_libs }
    default         { error "unknown corner $corner" }
}
foreach lib $libs { read_liberty $lib }
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_db $::env(FLOW_DIR)/6_final.odb

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The model must not carry the driving cell of the ports into its arcs, so
# the functional SDC is read without its set_driving_cell lines.
set source [open $func_sdc]
set lines [split [read $source] \n]
close $source
set model_sdc $work/azdec_func_model.sdc
set sink [open $model_sdc w]
puts $sink [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] \n]
close $sink

# The parasitics come first, because the port budgets of the SDC follow
# the clock arrival at the registers.
read_spef $views/azdec_$corner.spef
set ::clock_tree_built 1
read_sdc $model_sdc

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

write_timing_model -library_name azdec_$corner -cell_name azdec $views/azdec_$corner.lib

puts [format "%-16s setup WNS %8.3f  hold WNS %8.3f" $corner [sta::worst_slack -max] [sta::worst_slack -min]]

# Corner-free views come with the typical session
if {$corner eq "typ_1p20V_25C"} {
    write_abstract_lef -bloat_occupied_layers $views/azdec.lef
    write_verilog $views/azdec.v
}
