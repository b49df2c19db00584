# ============================================================================
# short_count_edit.tcl  --  ECO 2 netlist edit on release 2.1
# ============================================================================

# ----------------------------------------------------------------------------
# Start nets
# ----------------------------------------------------------------------------

# Each is named by the cell pin that drives it in release 2.1's routed
# database, whose DEF md5 the stage checks first
set eco_start_nets {
    address01      {u_regs._2884_ Y}
    upper_zero     {rebuffer22468 Y}
    access         {rebuffer31173 X}
    address2       {rebuffer21663 Y}
    address3       {rebuffer36000 X}
    write_enable_n {rebuffer5434 Y}
    event_start_n  {_2498_ Y}
    select3_n      {rebuffer36630 Y}
    sat_count_0    {u_regs.sat_count[0]$_DFFE_PP0P_ Q}
    sat_count_n1   {u_regs._2842_ Y}
    sat_count_2    {u_regs.sat_count[2]$_DFFE_PP0P_ Q}
    sat_count_3    {u_regs.sat_count[3]$_DFFE_PP0P_ Q}
    sat_count_4    {u_regs.sat_count[4]$_DFFE_PP0P_ Q}
    sat_count_5    {u_regs.sat_count[5]$_DFFE_PP0P_ Q}
    sat_count_6    {u_regs.sat_count[6]$_DFFE_PP0P_ Q}
    sat_count_7    {u_regs.sat_count[7]$_DFFE_PP0P_ Q}
}

# ----------------------------------------------------------------------------
# Counter flops
# ----------------------------------------------------------------------------

# Spare flops on the ungated clk_core tree; Q is count_N, D the cone's
# count_next_N, RESET_B the core reset of u_regs. The short-line event
# arrives late in the cycle and the count is read at the overlay, so the
# flops are the free ones nearest the middle of the two.
set eco_flops {count_0 count_1 count_2 count_3 count_4 count_5 count_6 count_7}
set eco_flop_anchor {event_start_n overlay}
set eco_reset_unit u_regs

# The event's driver has three loads and a slow edge; a buffer takes the
# cone's loads
lappend eco_gates [list event_buf sg13g2_buf_4 {A event_start_n X event_n} event_start_n]

# ----------------------------------------------------------------------------
# Read path
# ----------------------------------------------------------------------------

# Each mux and the inverter stand by their count flop (the last word of
# their entry), so that the flop drives short wires and the mux the long
# one to the overlay.
# The select of the SAT_COUNT overlay widens from 0x03 to 0x03 or 0x07 by
# leaving out address bit 2, and a mux per bit picks SHORT_COUNT by that
# bit on the overlay's data input. Bit 1 holds the complement there.
lappend eco_gates [list select_n     sg13g2_nand3_1 {A address01 B upper_zero C access Y select_n}]
lappend eco_gates [list select_a     sg13g2_nor2_1  {A select_n B address3 Y select37}]
lappend eco_gates [list select_b     sg13g2_nor2_1  {A select_n B address3 Y select37_b}]
lappend eco_gates [list select_n_c   sg13g2_nand3_1 {A address01 B upper_zero C access Y select_n_c}]
lappend eco_gates [list select_c     sg13g2_nor2_1  {A select_n_c B address3 Y select37_c}]
lappend eco_gates [list address2_buf sg13g2_buf_4   {A address2 X address2_mux}]
lappend eco_gates [list count_inv1   sg13g2_inv_2   {A count_1 Y count_n1} count_1]
lappend eco_gates [list read_mux0    sg13g2_mux2_1  {A0 sat_count_0  A1 count_0  S address2_mux X read_0} count_0]
lappend eco_gates [list read_mux1    sg13g2_mux2_1  {A0 sat_count_n1 A1 count_n1 S address2_mux X read_1} count_1]
lappend eco_gates [list read_mux2    sg13g2_mux2_1  {A0 sat_count_2  A1 count_2  S address2_mux X read_2} count_2]
lappend eco_gates [list read_mux3    sg13g2_mux2_1  {A0 sat_count_3  A1 count_3  S address2_mux X read_3} count_3]
lappend eco_gates [list read_mux4    sg13g2_mux2_1  {A0 sat_count_4  A1 count_4  S address2_mux X read_4} count_4]
lappend eco_gates [list read_mux5    sg13g2_mux2_1  {A0 sat_count_5  A1 count_5  S address2_mux X read_5} count_5]
lappend eco_gates [list read_mux6    sg13g2_mux2_1  {A0 sat_count_6  A1 count_6  S address2_mux X read_6} count_6]
lappend eco_gates [list read_mux7    sg13g2_mux2_1  {A0 sat_count_7  A1 count_7  S address2_mux X read_7} count_7]

# Nets of the change that span more than 150 um take a spare buf_4 that
# stands within 60 um of their driver
set eco_buffer_span  150
set eco_buffer_reach 60

# Start pins that move: the overlay gate of each rdata_q bit (B1 data, B2
# select), the ID decode of bits 1:0 (its sel3 input now the wider select)
# and bit 0's A2, which leaves the ID decode so that bit 0 reads the
# released map's 1 (version 3)
set eco_moves {
    {u_regs._4423_ B1} read_0    {u_regs._4423_ B2} select37
    {u_regs._4435_ B1} read_1    {u_regs._4435_ B2} select37
    {u_regs._4690_ B1} read_2    {u_regs._4690_ B2} select37
    {u_regs._4697_ B1} read_3    {u_regs._4697_ B2} select37
    {u_regs._4704_ B1} read_4    {u_regs._4704_ B2} select37_b
    {u_regs._4457_ B1} read_5    {u_regs._4457_ B2} select37_b
    {u_regs._4468_ B1} read_6    {u_regs._4468_ B2} select37_b
    {u_regs._4708_ B1} read_7    {u_regs._4708_ B2} select37_b
    {u_regs._4422_ B1} select37
    {u_regs._4423_ A2} select3_n
}

# ----------------------------------------------------------------------------
# Spares left out
# ----------------------------------------------------------------------------

# Held wires over these spares leave the router no access to their pins
# (markers of the stage's routes, runs 034 and 036)
set eco_avoid {
    spare_39_o21ai_1_0
    spare_39_a21oi_1_1
    spare_56_mux2_1_1
    spare_56_o21ai_1_0
    spare_54_a21oi_1_0
    spare_57_mux2_1_1
}
