# ============================================================================
# views.tcl  --  abstract, timing view and parasitics of one corner
# ============================================================================

source flow/settings.tcl

set corner $::env(VIEW_CORNER)
set views  $::env(FLOW_DIR)/views
file mkdir $views

# Each corner's view is written in a session that holds that corner alone,
# because with several loaded the fast view took the slow clock-to-output.
switch $corner {
    slow_1p08V_125C { set libs $slow_libs;    set scale 1.12 }
    typ_1p20V_25C   { set libs $typical_libs; set scale 1.0  }
    fast_1p32V_m40C { set libs $fast_libs;    set scale 0.88 }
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
set model_sdc $views/azdec_func_model.sdc
set sink [open $model_sdc w]
puts $sink [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] \n]
close $sink

set ::clock_tree_built 1
read_sdc $model_sdc

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Nominal rules, with capacitance scaled as for the routed timing
extract_parasitics -ext_model_file $rcx_rules
write_spef $views/azdec_nominal_$corner.spef
set source [open $views/azdec_nominal_$corner.spef]
set nominal [read $source]
close $source
file delete $views/azdec_nominal_$corner.spef
set spef $views/azdec_$corner.spef
set sink [open $spef w]
puts -nonewline $sink [regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF"]
close $sink
unset nominal
read_spef $spef

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

write_timing_model -library_name azdec_$corner -cell_name azdec $views/azdec_$corner.lib

puts [format "%-16s setup WNS %8.3f  hold WNS %8.3f" $corner [sta::worst_slack -max] [sta::worst_slack -min]]

# Corner-free views come with the typical session
if {$corner eq "typ_1p20V_25C"} {
    write_abstract_lef -bloat_occupied_layers $views/azdec.lef
    write_verilog $views/azdec.v
    file copy -force $func_sdc  $views/azdec_func.sdc
    file copy -force $shift_sdc $views/azdec_shift.sdc
}
