# ============================================================================
# views.tcl  --  abstract, timing model and netlist of one corner
# ============================================================================

source flow/settings.tcl

set mode   $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set views  $::env(VIEW_SOURCE_DIR)/views
set work   $::env(VIEW_SOURCE_DIR)/views_work
file mkdir $views $work

# Each model is written in a session that holds its mode and corner alone,
# because with several corners loaded the fast model took the slow
# clock-to-output.
set sdc constraints/azdec_$mode.sdc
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
read_db $::env(VIEW_SOURCE_DIR)/6_final.odb

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The model must not carry the driving cell of the ports into its arcs, so
# the mode's SDC is read without its set_driving_cell lines.
source flow/sdc_text.tcl
set lines [sdc_lines $sdc]
set model_sdc $work/azdec_${mode}_model.sdc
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

write_timing_model -library_name azdec_${mode}_$corner -cell_name azdec $views/azdec_${mode}_$corner.lib

puts [format "%-5s %-16s setup WNS %8.3f  hold WNS %8.3f" $mode $corner \
          [sta::worst_slack -max] [sta::worst_slack -min]]

# Views free of mode and corner come with the typical func session
if {$mode eq "func" && $corner eq "typ_1p20V_25C"} {
    write_abstract_lef -bloat_occupied_layers $views/azdec.lef
    write_verilog $views/azdec.v
}
