# ============================================================================
# settings.tcl  --  floorplan, grid and placement settings of azdec
# ============================================================================

# ----------------------------------------------------------------------------
# Kit files
# ----------------------------------------------------------------------------

set tech_lef      $::env(TECH_LEF)
set cell_lef      $::env(CELL_LEF)
set sram_lef      $::env(SRAM_LEF)
set slow_libs     [list $::env(SLOW_CELL_LIB) $::env(SLOW_SRAM_LIB)]
set fast_libs     [list $::env(FAST_CELL_LIB) $::env(FAST_SRAM_LIB)]
set typical_libs  [list $::env(TYP_CELL_LIB) $::env(TYP_SRAM_LIB)]
set rcx_rules     $::env(RCX_RULES)
set func_sdc      $::env(FUNC_SDC)
set shift_sdc     $::env(SHIFT_SDC)
set lead_sdc      $::env(LEAD_SDC)

set sram_master   RM_IHPSG13_2P_256x32_c2_bm_bist
set dont_use      {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set site_name     CoreSite
set site_width    0.48
set row_height    3.78

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Core sizes and margins are whole sites and rows. The margin leaves the
# pins room outside the rows. The core was fixed at RTL freeze from the
# placed cell area (1.708 mm2) for 66% of the core less macros and halos,
# at 2:1 (floorplan document, section 1).
set core_sites    5937
set core_rows     376
set margin_x      10.08
set margin_y      11.34
set core_width    [expr {$core_sites * $site_width}]
set core_height   [expr {$core_rows * $row_height}]
set die_width     [expr {$core_width + 2 * $margin_x}]
set die_height    [expr {$core_height + 2 * $margin_y}]

# Utilization is cell area over the core less macros and halos
set utilization_min 0.60
set utilization_max 0.70

# ----------------------------------------------------------------------------
# Macro strips
# ----------------------------------------------------------------------------

# Lane 0 lies along the north edge, lane 1 along the south edge. The two
# rows of a strip face each other across the channel, where the read,
# add and write logic of the lane is placed. The macros block Metal2 and
# Metal4, so wires between the centre band and a channel cross the inner
# row in its gaps: at 20 um, fully under the halos, those gaps overflowed
# in global routing, and 40 um gaps carry them (run 011).
set macro_width   702.83
set macro_height  136.97
set macro_gap     40.32
set macro_halo    20.0

# Clock lead of the SRAMs over their record registers at the slow corner,
# the buffer that gives it with its delay as planned, and how much earlier
# than needed its source net may be
set sram_clock_lead        0.75
set sram_lead_buffer       sg13g2_buf_8
set sram_lead_buffer_delay 0.30
set sram_lead_window       0.30
set channel       230.0

# Instance number of each macro, west to east
set north_outer   {0 1 2}
set north_inner   {3 4 5}
set south_outer   {6 7 8}
set south_inner   {9 10 11}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set west_pins     {s_axis_tdata s_axis_tvalid s_axis_tready s_axis_tlast s_axis_tuser}
set east_pins     {m_axis_tdata m_axis_tvalid m_axis_tready m_axis_tlast m_axis_tuser}
set south_pins    {clk_core rst_core_n clk_reg rst_reg_n reg_req reg_we reg_addr reg_wdata
                   reg_ack reg_rdata scan_en scan_mode scan_in scan_out}
set side_layer    Metal3
set south_layer   Metal2

# Span of each pin group along its edge, in um from the die's corner
set west_span     [expr {$die_height / 2 - 120.0}]
set west_span     [list $west_span [expr {$west_span + 240.0}]]
set east_span     $west_span
set south_span    {20.0 360.0}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set signal_bottom Metal1
set signal_top    TopMetal1
set route_bottom  Metal2

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width    0.44
set top_width     4.0
set top_pitch     100.0
set top_offset    25.0
set sram_strap_width  2.0
set sram_strap_pitch  22.0
set sram_strap_offset 8.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_chains   16
set chain_limit   1500
set scan_swaps    {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
                   sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
                   sg13g2_dfrbp_1  sg13g2_sdfrbp_1
                   sg13g2_dfrbp_2  sg13g2_sdfrbp_2}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# One cluster: logic cells of types the design uses, with the ties that
# hold their inputs (specification, section 10)
set spare_mix {
    sg13g2_sdfrbpq_1  2
    sg13g2_nand2_1    4
    sg13g2_nor2_1     4
    sg13g2_nand3_1    2
    sg13g2_nor3_1     2
    sg13g2_a21oi_1    2
    sg13g2_o21ai_1    2
    sg13g2_xor2_1     2
    sg13g2_xnor2_1    1
    sg13g2_mux2_1     2
    sg13g2_inv_2      4
    sg13g2_buf_4      2
    sg13g2_antennanp  2
}
set spare_flop        sg13g2_sdfrbpq_1
set spare_diode       sg13g2_antennanp
set spare_tie_low     sg13g2_tielo
set spare_tie_high    sg13g2_tiehi
set spare_tie_fanout  8
set spare_cluster_rows 4

# Clusters per region, columns by rows, at the centres of equal cells
set spare_grid {
    west          {2 5}
    east          {2 5}
    south_channel {9 1}
    north_channel {9 1}
    centre        {8 2}
}

# Greatest Manhattan distance from a site to its nearest cluster. The
# south channel's last cluster stands at the west edge of the channel's
# last 250 um, beside the east end of the south inner row, where the
# global route is tightest; the bound there is 350 um.
set spare_bound        250.0
set spare_tight_length 250.0
set spare_tight_bound  350.0

# Units that register-map and output changes reach get extra clusters
# near their placed cells
set spare_zone_units   {u_regs u_out}
set spare_zone_radius  300.0
set spare_zone_flops   12
set spare_zone_gates   120
set spare_zone_step    60.0

# 54 on the grid and the zones' extra clusters of the placed layout
set spare_clusters     61

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density 0.70
set scan_density  0.60
