# ============================================================================
# azdec_func_common.sdc  --  functional mode constraints of both grades
# ============================================================================

# Sourced by the grade's own file (azdec_func.sdc at 155 MHz,
# azdec_func_175mhz.sdc at 175 MHz), which sets core_period and
# core_setup_uncertainty (3% of the period) first. Port budgets are shares of
# each clock's own period, and every crossing and asynchronous input is
# bounded by one core period, so each grade is held to its own limits.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set reg_period  20.0

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_reg  -period $reg_period  [get_ports clk_reg]

set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks clk_core]
set_clock_uncertainty -setup 0.600 [get_clocks clk_reg]
set_clock_uncertainty -hold  0.050 [get_clocks {clk_core clk_reg}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan shift and the reset bypass are off in functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# ----------------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load         0.010                         [all_inputs]
set_load         0.010                         [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set reg_outside  [at_mean_arrival clk_reg]

# Input stream (west edge)
set s_axis_in  [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser}]
set s_axis_out [get_ports s_axis_tready]
set_input_delay  {*}$core_outside -min 0.0                          $s_axis_in
set_input_delay  {*}$core_outside -max [expr {0.40 * $core_period}] $s_axis_in
set_output_delay {*}$core_outside -min 0.0                          $s_axis_out
set_output_delay {*}$core_outside -max [expr {0.40 * $core_period}] $s_axis_out

# Output stream (east edge)
set m_axis_in  [get_ports m_axis_tready]
set m_axis_out [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser}]
set_input_delay  {*}$core_outside -min 0.0                          $m_axis_in
set_input_delay  {*}$core_outside -max [expr {0.50 * $core_period}] $m_axis_in
set_output_delay {*}$core_outside -min 0.0                          $m_axis_out
set_output_delay {*}$core_outside -max [expr {0.50 * $core_period}] $m_axis_out

# Register port (south edge, clk_reg)
set reg_in  [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_out [get_ports {reg_ack reg_rdata[*]}]
set_input_delay  {*}$reg_outside  -min 0.0                          $reg_in
set_input_delay  {*}$reg_outside  -max [expr {0.45 * $reg_period}]  $reg_in
set_output_delay {*}$reg_outside  -min 0.0                          $reg_out
set_output_delay {*}$reg_outside  -max [expr {0.45 * $reg_period}]  $reg_out

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# The chains shift only in shift mode, where the scan ports have their
# budgets. Here the scan inputs and the chain ends at the scan outputs are
# bounded by one core period so that no port is left untimed, and carry no
# hold check.
set scan_in  [get_ports {scan_in[*]}]
set scan_out [get_ports {scan_out[*]}]
set_max_delay -ignore_clock_latency $core_period -from $scan_in
set_max_delay -ignore_clock_latency $core_period -to   $scan_out
set_false_path -hold                             -from $scan_in
set_false_path -hold                             -to   $scan_out

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# Each reset pin clears its own domain at once and is released there
# through a two-flop synchronizer. At the other domain's end of the register
# port the pin is the data input of a two-flop synchronizer, so that end sees
# both its assertion and its release on its own clock. The pin to the first
# stages, clear and data inputs alike, is bounded by one core period, and has
# no hold check because every path from it is resynchronized.
set reset_pins [get_ports {rst_core_n rst_reg_n}]
set_max_delay -ignore_clock_latency $core_period -from $reset_pins
set_false_path -hold                             -from $reset_pins

# ----------------------------------------------------------------------------
# clk_reg to clk_core crossing
# ----------------------------------------------------------------------------

# The register port hands requests and read data across by toggles through
# two-flop synchronizers, and the held address, data and read buses are stable
# while the toggle crosses. Each direction is bounded by one core period so the
# held buses settle before the synchronized toggle is used, and carries no hold
# check because the clocks are asynchronous. The same bound covers the clear
# of the toggles and the held read data, which either end's synchronizer
# releases: the other end is then still held in reset, so those flops keep
# their value whatever the phase of the release.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_reg]  -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold                             -from [get_clocks clk_reg]  -to [get_clocks clk_core]
set_false_path -hold                             -from [get_clocks clk_core] -to [get_clocks clk_reg]
