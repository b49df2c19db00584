# ============================================================================
# reset_handshake_edit.tcl  --  ECO 3 netlist edit on release 2.2
# ============================================================================

# ----------------------------------------------------------------------------
# Start nets
# ----------------------------------------------------------------------------

# Each is named by the cell pin that drives it in release 2.2's routed
# database, whose DEF md5 the stage checks first. The reset pins are taken
# after their input buffers, the ends' resets at a leaf of each tree.
set eco_start_nets {
    rst_reg       {rebuffer23919 X}
    rst_core      {rebuffer23917 X}
    front_rst_n   {u_reg_port._331_ Y}
    front_leaf_n  {rebuffer11303 X}
    back_leaf_n   {rebuffer11308 X}
    request       {u_reg_port.request$_DFF_PP0_ Q}
    tie_high      {rebuffer21563 X}
}

set eco_flops {}
set eco_reset_unit u_reg_port

# ----------------------------------------------------------------------------
# Gates
# ----------------------------------------------------------------------------

# The toggles and the held read data are cleared while both ends are in
# reset: toggle_rst_n = front_rst_n | back_rst_n, a nor2 and an inverter
# for each group of at most eight reset pins. The request toggle's
# inverter stands by the back end's leaf, between the two ends.
lappend eco_gates [list toggle_rst sg13g2_nor2_1 {A front_leaf_n B back_leaf_n Y toggle_rst} {}]
foreach group {a b c} {
    lappend eco_gates [list toggle_inv_$group sg13g2_inv_2 [list A toggle_rst Y toggle_rst_n_$group] {}]
}
lappend eco_gates [list toggle_inv_e sg13g2_inv_2 {A toggle_rst Y toggle_rst_n_e} back_leaf_n]

# The held bus loads only while the front end is out of reset. Its select
# tree is fed by hold = front_rst_n ? request : 1 in place of request, and
# the request logic that taps the tree takes request itself.
lappend eco_gates [list hold_select sg13g2_mux2_1 {A0 tie_high A1 request S front_rst_n X hold} request]
lappend eco_gates [list request_inv sg13g2_inv_2 {A request Y request_n} {}]

# ----------------------------------------------------------------------------
# Start pins that move
# ----------------------------------------------------------------------------

# Each synchronizer is cleared by its own pin and takes the other pin as
# data; the test-mode bypass keeps the pair
set eco_moves {
    {u_reg_port.u_front_rst_sync.stage[0]$_DFF_PN0_ RESET_B} rst_reg
    {u_reg_port.u_front_rst_sync.stage[1]$_DFF_PN0_ RESET_B} rst_reg
    {u_reg_port.u_front_rst_sync.stage[0]$_DFF_PN0_ D}       rst_core
    {u_reg_port.u_back_rst_sync.stage[0]$_DFF_PN0_ RESET_B}  rst_core
    {u_reg_port.u_back_rst_sync.stage[1]$_DFF_PN0_ RESET_B}  rst_core
    {u_reg_port.u_back_rst_sync.stage[0]$_DFF_PN0_ D}        rst_reg
}

# Reset pins of the toggles and the held read data, grouped by place.
# Two buffers of the back end's tree drive read data flops alone, with
# held_rdata[20] far north among them, so their inputs move instead.
foreach {group flops} {
    a {held_rdata[0] held_rdata[1] held_rdata[6] held_rdata[7] held_rdata[11] held_rdata[12] held_rdata[15]
       return_toggle}
    b {held_rdata[3] held_rdata[5] held_rdata[8] held_rdata[9] held_rdata[10] held_rdata[13] held_rdata[14]}
    c {held_rdata[2] held_rdata[4] held_rdata[17] held_rdata[24]}
    e {request_toggle}
} {
    foreach flop $flops {
        lappend eco_moves [list u_reg_port.${flop}\$_DFFE_PP0P_ RESET_B] toggle_rst_n_$group
    }
}
lappend eco_moves \
    {rebuffer11309 A} toggle_rst_n_c \
    {rebuffer11305 A} toggle_rst_n_c

# The select tree's root loads, and the taps of the request logic and the
# scan chain inside it
lappend eco_moves \
    {u_reg_port._275_ A}                     hold \
    {rebuffer5814 A}                         hold \
    {rebuffer5816 A}                         hold \
    {u_reg_port._414_ B2}                    hold \
    {u_reg_port._493_ B2}                    hold \
    {u_reg_port._299_ B2}                    hold \
    {u_reg_port._513_ A1}                    request \
    {u_reg_port._517_ A1}                    request \
    {u_reg_port._519_ A}                     request_n \
    {u_reg_port.held_wdata[28]$_DFFE_PP_ SCD} request
