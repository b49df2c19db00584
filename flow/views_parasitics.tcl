# ============================================================================
# views_parasitics.tcl  --  parasitics of the hand-off views per corner
# ============================================================================

source flow/settings.tcl

set views $::env(VIEW_SOURCE_DIR)/views
file mkdir $views

# The open extractor reads the routed DEF as the sign-off does, because the
# router's own extraction gave 4% more capacitance and 12 ps more hold
# slack at the fast corner than the sign-off parasitics.
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(VIEW_SOURCE_DIR)/6_final.def

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rcx_rules
set nominal_spef $views/azdec_nominal.spef
write_spef $nominal_spef

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# Resistance stays nominal and capacitance is scaled, as for the routed
# timing and the sign-off.
set source [open $nominal_spef]
set nominal [read $source]
close $source
foreach {corner scale} {slow_1p08V_125C 1.12 typ_1p20V_25C 1 fast_1p32V_m40C 0.88} {
    set sink [open $views/azdec_$corner.spef w]
    puts -nonewline $sink [regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF"]
    close $sink
}
file delete $nominal_spef
