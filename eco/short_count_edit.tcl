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
    address2       {u_reg_port.held_addr[2]$_DFFE_PP_ Q}
    address3       {u_reg_port.held_addr[3]$_DFFE_PP_ Q}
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

# Spare flops on the ungated clk_core tree; Q is count_N, D count_next_N,
# RESET_B the core reset of u_regs. Each cluster holds two spare flops, so
# the count is four slices of two bits, each with its logic in its own
# cluster: bits 1:0 in cluster 47, 3:2 in 39, 5:4 in 55 and 7:6 in 54. The
# four stand within 200 um of the short-line event's driver, which comes
# last in the cycle, and the carry runs 47, 39, 55, 54, so that the slice
# that decides the hold at 0xFF stands in the middle of the others.
set eco_flops {count_0 count_1 count_2 count_3 count_4 count_5 count_6 count_7}
set eco_flop_clusters {count_0 47 count_1 47 count_2 39 count_3 39 count_4 55 count_5 55 count_6 54 count_7 54}
set eco_reset_unit u_regs

# ----------------------------------------------------------------------------
# Next state of the count
# ----------------------------------------------------------------------------

# The cone is mapped by hand onto the spare masters, slice by slice; the
# equivalence proof of the ECO netlist against the patched RTL covers it.
# With c_N = (count[N-1:0] all ones) and not full, e the event and k the
# clearing write:
#   no event:  next_N = ~k & count_N
#   event:     next_N = ~k & (count_N ^ c_N) for N > 0, next_0 = k | ~count_0 | full
# A mux2 per bit picks between the two by the event, so that the event,
# which arrives last, passes one gate. The carry leaves each slice on an
# inv_2 (carry_2, carry_4, carry_6), and the full flag comes back from the
# last slice on a buf_4.
# Bits 1:0 (cluster of count_0)
lappend eco_gates [list s0_inv    sg13g2_inv_2   {A count_0 Y count_n0} count_0]
lappend eco_gates [list s1_inv    sg13g2_inv_2   {A count_1 Y count_n1} count_0]
lappend eco_gates [list s1_carryn sg13g2_nand2_1 {A count_0 B count_1 Y carry_n2} count_0]
lappend eco_gates [list s1_carry  sg13g2_inv_2   {A carry_n2 Y carry_2} count_0]
lappend eco_gates [list s0_clearn sg13g2_inv_2   {A clear_a Y clear_n} count_0]
lappend eco_gates [list s1_stepn  sg13g2_nand2_1 {A count_0 B not_full_a Y step_n1} count_0]
lappend eco_gates [list s0_step   sg13g2_nand3_1 {A count_0 B not_full_a C clear_n Y stepped_0} count_0]
lappend eco_gates [list s0_held   sg13g2_nor2_1  {A clear_a B count_n0 Y held_0} count_0]
lappend eco_gates [list s0_next   sg13g2_mux2_1  {A0 stepped_0 A1 held_0 S event_n_b X count_next_0} count_0]
lappend eco_gates [list s1_toggle sg13g2_xor2_1  {A count_1 B step_n1 X toggled_n1} count_0]
lappend eco_gates [list s1_held   sg13g2_nor2_1  {A clear_a B count_n1 Y held_1} count_0]
lappend eco_gates [list s1_step   sg13g2_nor2_1  {A clear_a B toggled_n1 Y stepped_1} count_0]
lappend eco_gates [list s1_next   sg13g2_mux2_1  {A0 stepped_1 A1 held_1 S event_n_b X count_next_1} count_0]

# Bits 3:2, 5:4 and 7:6: the same slice, the carry in from the slice
# before; the last slice makes the full flag
foreach {low high carry_in carry_out clear event} {
    2 3 carry_2 carry_4 clear_a event_n_b
    4 5 carry_4 carry_6 clear_b event_n_a
    6 7 carry_6 {}      clear_b event_n_a
} {
    set hint count_$low
    set not_full [expr {$carry_out eq "" ? "not_full" : "not_full_a"}]
    lappend eco_gates [list s${low}_inv    sg13g2_inv_2   [list A count_$low Y count_n$low] $hint]
    lappend eco_gates [list s${high}_inv   sg13g2_inv_2   [list A count_$high Y count_n$high] $hint]
    lappend eco_gates [list s${low}_stepn  sg13g2_nand2_1 [list A $carry_in B $not_full Y step_n$low] $hint]
    lappend eco_gates [list s${high}_stepn sg13g2_nand3_1 [list A $carry_in B count_$low C $not_full Y step_n$high] $hint]
    if {$carry_out ne ""} {
        lappend eco_gates [list s${high}_carryn sg13g2_nand3_1 \
            [list A $carry_in B count_$low C count_$high Y carry_n[expr {$high + 1}]] $hint]
        lappend eco_gates [list s${high}_carry  sg13g2_inv_2 [list A carry_n[expr {$high + 1}] Y $carry_out] $hint]
    } else {
        lappend eco_gates [list s${high}_full    sg13g2_nand3_1 [list A $carry_in B count_$low C count_$high Y not_full] $hint]
        lappend eco_gates [list s${high}_fullbuf sg13g2_buf_4   {A not_full X not_full_a} $hint]
    }
    foreach bit [list $low $high] {
        lappend eco_gates [list s${bit}_toggle sg13g2_xor2_1 [list A count_$bit B step_n$bit X toggled_n$bit] $hint]
        lappend eco_gates [list s${bit}_held   sg13g2_nor2_1 [list A $clear B count_n$bit Y held_$bit] $hint]
        lappend eco_gates [list s${bit}_step   sg13g2_nor2_1 [list A $clear B toggled_n$bit Y stepped_$bit] $hint]
        lappend eco_gates [list s${bit}_next   sg13g2_mux2_1 \
            [list A0 stepped_$bit A1 held_$bit S $event X count_next_$bit] $hint]
    }
}

# The decodes tap three nets of the read path's address decode, whose
# paths to rdata_q are the tightest of the crossing (J1). A buf_4 beside
# each driver takes the change's loads, so that each of these nets gains
# one short branch and its wires keep their course. Address bits 2 and 3
# are taken at the held address flops, since their buffered nets have
# wires on TopMetal1, which a touched net would lose.
lappend eco_gates [list address01_tap sg13g2_buf_4 {A address01 X address01_b} address01]
lappend eco_gates [list address2_tap  sg13g2_buf_4 {A address2 X address2_b} address2]
lappend eco_gates [list address3_tap  sg13g2_buf_4 {A address3 X address3_b} address3]

# The event's driver is a small a21oi with a slow edge; two buf_4 beside it
# each take two slices
lappend eco_gates [list event_buf_a sg13g2_buf_4 {A event_start_n X event_n_a} event_start_n]
lappend eco_gates [list event_buf_b sg13g2_buf_4 {A event_start_n X event_n_b} event_start_n]

# The clearing write: an access at 0x07 with write enable, decoded apart
# from the overlay's select and buffered to two slices each
lappend eco_gates [list clear_select_n sg13g2_nand3_1 {A address01_b B upper_zero C access Y select_n_c} event_start_n]
lappend eco_gates [list clear_select   sg13g2_nor2_1  {A select_n_c B address3_b Y select37_c} clear_select_n]
lappend eco_gates [list clear_address  sg13g2_nand2_1 {A select37_c B address2_b Y clear_address_n} clear_select_n]
lappend eco_gates [list clear_write    sg13g2_nor2_1  {A clear_address_n B write_enable_n Y clear} clear_select_n]
lappend eco_gates [list clear_buf_a    sg13g2_buf_4   {A clear X clear_a} clear_select_n]
lappend eco_gates [list clear_buf_b    sg13g2_buf_4   {A clear X clear_b} clear_select_n]

# ----------------------------------------------------------------------------
# Read path
# ----------------------------------------------------------------------------

# The select of the SAT_COUNT overlay widens from 0x03 to 0x03 or 0x07 by
# leaving out address bit 2, and each bit's overlay data input takes
# SHORT_COUNT when address bit 2 is set:
#   read_N = o21ai(A1 = ~address2, A2 = ~count_N, B1 = nand2(~address2, sat_count_N))
# Bit 1 holds the complement there and takes a mux2. The read path has
# over 4 ns to spare at 175 MHz (J1), so its gates stand by SAT_COUNT's
# flops and the count comes to them on the slices' inverters.
lappend eco_gates [list select_n sg13g2_nand3_1 {A address01_b B upper_zero C access Y select_n} select3_n]
lappend eco_gates [list select_a sg13g2_nor2_1  {A select_n B address3_b Y select37} select3_n]
lappend eco_gates [list select_b sg13g2_nor2_1  {A select_n B address3_b Y select37_b} select3_n]
lappend eco_gates [list address2_inv_a sg13g2_inv_2 {A address2_b Y address2_n_a} select3_n]
lappend eco_gates [list address2_inv_b sg13g2_inv_2 {A address2_b Y address2_n_b} select3_n]
foreach {bit address2_n sat} {
    0 address2_n_a sat_count_0   2 address2_n_a sat_count_2   3 address2_n_a sat_count_3
    4 address2_n_a sat_count_4   5 address2_n_b sat_count_5   6 address2_n_b sat_count_6
    7 address2_n_b sat_count_7
} {
    lappend eco_gates [list read_sat$bit sg13g2_nand2_1 [list A $address2_n B $sat Y sat_read_n$bit] $sat]
    lappend eco_gates [list read_$bit    sg13g2_o21ai_1 \
        [list A1 $address2_n A2 count_n$bit B1 sat_read_n$bit Y read_$bit] $sat]
}
lappend eco_gates [list read_1 sg13g2_mux2_1 {A0 count_n1 A1 sat_count_n1 S address2_n_b X read_1} sat_count_n1]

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
