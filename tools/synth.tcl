# ============================================================================
# synth.tcl  --  synthesis of azdec by gatesyn
# ============================================================================

set top       $::env(TOP)
set rtl       $::env(RTL_FILES)
set sdc       $::env(SYNTH_SDC)
set sdc_dir   $::env(SIGNOFF_SDC_DIR)
set netlist   $::env(SYNTH_NETLIST)
set cell_lib  $::env(SLOW_CELL_LIB)
set sram_lib  $::env(SLOW_SRAM_LIB)
set tech_lef  $::env(TECH_LEF)
set cell_lef  $::env(CELL_LEF)
set sram_lef  $::env(SRAM_LEF)

set_thread_count $::env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The cell library goes first because it sets the units
read_liberty $cell_lib
read_liberty $sram_lib
read_lef $tech_lef $cell_lef $sram_lef

# The kit bars the plain latch clock gate, the hold cell and the double
# flop. Scan flops are kept for the scan stage, which swaps every flop to
# its scan twin. sg13g2_slgcp_1 stays allowed for the clock gate wrapper.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf*}
unset_dont_use sg13g2_slgcp_1
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# Registers keep their source names and are neither merged nor inverted,
# so the register-level comparison with the RTL can pair every flop.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Cells are grouped by the module they came from, with logic optimized
# across the borders, so the flat netlist names carry their unit.
set_keep_hierarchy -all -across

read_rtl -top $top -language 1364-2005 {*}$rtl
link_design $top
foreach file $sdc {
    read_sdc -read_dir $sdc_dir $file
}

# ----------------------------------------------------------------------------
# Build and write
# ----------------------------------------------------------------------------

# The period is free, at 1% of period worth 1% of area: with the given
# clock, a path out of reach made the whole clock relaxed (FLOW-042), and
# the layout lost 0.4 ns on paths of every unit
synthesize -tradeoff 1
write_netlist -flat -paths $netlist

report_results
report_cell_usage
report_checks -path_count 5
