# ============================================================================
# pdn.tcl  --  power grid of the core and the SRAMs
# ============================================================================

source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib $slow_libs { read_liberty $lib }
read_db $::env(FLOW_DIR)/2_scan.odb

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# TopMetal1 straps are the block's supply pins. TopMetal2 is left to the
# chip grid, which feeds them where its straps cross. The rails meet the
# TopMetal1 straps through via stacks, which Metal5 straps over the rows
# would block, so Metal5 is used over the SRAMs only.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER

add_pdn_stripe -grid core -layer Metal1    -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_width   -pitch $top_pitch   -offset $top_offset

add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# The macro's VDD!, VDDARRAY! and VSS! pins run upright on Metal4. Metal5
# straps cross them and meet the core's TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells $sram_master -halo $macro_halo \
    -grid_over_boundary -voltage_domains CORE -starts_with POWER

add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width \
    -pitch $sram_strap_pitch -offset $sram_strap_offset

add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------

write_db  $::env(FLOW_DIR)/3_pdn.odb
write_def $::env(FLOW_DIR)/3_pdn.def
