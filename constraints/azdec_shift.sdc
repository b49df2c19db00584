# ============================================================================
# azdec_shift.sdc  --  scan shift mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set shift_period 40.0

create_clock -name clk_core -period $shift_period [get_ports clk_core]
create_clock -name clk_reg  -period $shift_period [get_ports clk_reg]

set_clock_uncertainty -setup 1.200 [get_clocks {clk_core clk_reg}]
set_clock_uncertainty -hold  0.050 [get_clocks {clk_core clk_reg}]

# The tester drives both clock pins from its one shift clock, so the two
# domains are timed as synchronous here and need no crossing bounds.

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

# Every flop shifts and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# The reset pins drive the flops directly in test mode and must stay
# released while the chains shift.
set_case_analysis 1 [get_ports rst_core_n]
set_case_analysis 1 [get_ports rst_reg_n]

# ----------------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load         0.010                         [all_inputs]
set_load         0.010                         [all_outputs]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]

set scan_in  [get_ports {scan_in[*]}]
set scan_out [get_ports {scan_out[*]}]
set_input_delay  {*}$core_outside -min 0.0                           $scan_in
set_input_delay  {*}$core_outside -max [expr {0.50 * $shift_period}] $scan_in
set_output_delay {*}$core_outside -min 0.0                           $scan_out
set_output_delay {*}$core_outside -max [expr {0.50 * $shift_period}] $scan_out

# ----------------------------------------------------------------------------
# Functional ports
# ----------------------------------------------------------------------------

# The streams and the register port have no budget in shift mode. They are
# bounded by one core period of the faster grade (5.714 ns at 175 MHz), so
# that no port is left untimed under either grade's crossing bound, and carry
# no hold check.
set functional_in  [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser
                               m_axis_tready reg_req reg_we reg_addr[*] reg_wdata[*]}]
set functional_out [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast
                               m_axis_tuser reg_ack reg_rdata[*]}]
set_max_delay -ignore_clock_latency 5.714 -from $functional_in
set_max_delay -ignore_clock_latency 5.714 -to   $functional_out
set_false_path -hold                     -from $functional_in
set_false_path -hold                     -to   $functional_out
