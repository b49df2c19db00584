# ============================================================================
# cts.tcl  --  port buffers, clock trees and timing repair
# ============================================================================

source flow/settings.tcl

foreach lib [concat $slow_libs $fast_libs] { read_liberty $lib }
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_db $::env(FLOW_DIR)/4_place.odb
source flow/scenes.tcl

set reports $::env(FLOW_DIR)/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Every switching port meets a buffer of its own
estimate_parasitics -placement
buffer_ports -inputs -outputs
buffer_bare_inputs sg13g2_buf_4
detailed_placement

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# Leaves drive at most 8 pins, the library's fanout limit, which binds
# clock nets too.
set leaf_size 8

clock_tree_synthesis -sink_clustering_size $leaf_size {*}[pnr_cts_options]
report_cts -out_file $reports/cts.rpt

# ----------------------------------------------------------------------------
# SRAM clock lead
# ----------------------------------------------------------------------------

# Read data goes from each SRAM straight into its record registers, and at
# 5.714 ns the macro's late-derated access leaves that path short unless the
# SRAM clock pins lead the registers by about 0.6 ns (specification, section
# 9.3). The tree builder balances the macros with the registers, so each
# SRAM gets a buffer of its own beside its clock pins, fed from the nearest
# tree net that is early enough for the lead and has room under the fanout
# limit. Write data,
# addresses and enables, launched at the registers' latency, lose the lead in
# setup and gain it in hold.
set ::clock_tree_built 1
read_sdc -mode func  $func_sdc
read_sdc -mode shift $shift_sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc clock_arrival {pin_name} {
    return [get_property [get_pins $pin_name] arrival_max_rise]
}

proc net_arrival {net} {
    foreach iterm [[[$net getFirstOutput] getInst] getITerms] {
        if {[$iterm isOutputSignal]} {
            return [clock_arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
}

proc record_arrival {index} {
    set lane  [expr {$index / 6}]
    set first [expr {32 * ($index % 6)}]
    set arrivals {}
    for {set bit $first} {$bit < $first + 32} {incr bit} {
        foreach cell [get_cells "u_psum.g_lane\\\[$lane\\\].record\\\[$bit\\\]*"] {
            lappend arrivals [clock_arrival [get_full_name $cell]/CLK]
        }
    }
    if {[llength $arrivals] != 32} {
        error "SRAM clock lead: [llength $arrivals] record registers found for SRAM $index, not 32"
    }
    return [expr {[tcl::mathop::+ {*}$arrivals] / 32.0}]
}

set lead_buffers 0
foreach inst [lsort -dictionary [lmap inst [$block getInsts] {
        expr {[[$inst getMaster] getName] eq $sram_master ? [$inst getName] : [continue]}}]] {
    regexp {u_ram([0-9]+)} $inst -> index
    set target [expr {[record_arrival $index] - $sram_clock_lead - $sram_lead_buffer_delay}]

    # The source is the nearest net of the ungated tree whose driver is
    # early enough for the lead, by no more than sram_lead_window, and that
    # has room for one more load under the fanout limit
    set macro  [$block findInst $inst]
    set pins   [list [$macro findITerm A_CLK] [$macro findITerm B_CLK]]
    set box    [[lindex $pins 0] getBBox]
    set pin_x  [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y  [expr {([$box yMin] + [$box yMax]) / 2}]
    set source ""
    set best   1e30
    foreach net [$block getNets] {
        if {![string match clknet_*_clk_core [$net getName]] || [$net getFirstOutput] eq "NULL"} continue
        if {[llength [$net getITerms]] - 1 >= $leaf_size} continue
        set arrival [net_arrival $net]
        if {$arrival > $target || $arrival < $target - $sram_lead_window} continue
        lassign [[[$net getFirstOutput] getInst] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best} {
            set best   $distance
            set source $net
        }
    }
    # Else the latest net with room that still gives the lead
    if {$source eq ""} {
        set latest -1e30
        foreach net [$block getNets] {
            if {![string match clknet_*_clk_core [$net getName]] || [$net getFirstOutput] eq "NULL"} continue
            if {[llength [$net getITerms]] - 1 >= $leaf_size} continue
            set arrival [net_arrival $net]
            if {$arrival <= $target && $arrival > $latest} {
                set latest $arrival
                set source $net
            }
        }
    }
    if {$source eq ""} {
        error "SRAM clock lead: no tree net with room and the lead for $inst"
    }

    # Own buffer beside the clock pins
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {[$box yMin] / double($dbu) - 8.0}]
    if {[$macro getOrient] in {MX R180}} { set y [expr {[$box yMax] / double($dbu) + 8.0}] }
    foreach iterm $pins {
        set old [$iterm getNet]
        $iterm disconnect
        $iterm connect $source
        if {[llength [$old getITerms]] == 1} {
            set orphan [[$old getFirstOutput] getInst]
            odb::dbInst_destroy $orphan
            odb::dbNet_destroy $old
        }
    }
    insert_buffer -buffer_cell $sram_lead_buffer -net [$source getName] \
        -load_pins [list $inst/A_CLK $inst/B_CLK] -location [list $x $y] \
        -buffer_name sram_lead_$index -net_name sram_lead_$index
    incr lead_buffers
}
estimate_parasitics -placement

# Lead of each SRAM over the mean of its record registers
set worst_lead 1e9
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    regexp {u_ram([0-9]+)} [$inst getName] -> index
    set lead [expr {[record_arrival $index] - [clock_arrival [$inst getName]/A_CLK]}]
    set worst_lead [expr {min($worst_lead, $lead)}]
    puts [format "SRAM clock lead: %-22s %.3f ns" [$inst getName] $lead]
}
puts [format "SRAM clock lead: %d buffers, least lead %.3f ns at the slow corner" $lead_buffers $worst_lead]

# ----------------------------------------------------------------------------
# clk_reg insertion delay
# ----------------------------------------------------------------------------

# In scan shift one tester clock drives both clock pins, so clk_reg must
# reach its registers when clk_core reaches its own, or every path between
# the domains and the clk_reg chain's scan output miss hold by the
# difference. The small clk_reg tree gets a chain of buffers ahead of its
# root until the mean arrivals agree to within one buffer.
set delay_cell sg13g2_buf_2
set root_net   [[[ord::get_db_block] findBTerm clk_reg] getNet]
set root_place [[[ord::get_db_block] findBTerm clk_reg] getBBox]
set root_x [expr {([$root_place xMin] + [$root_place xMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
set root_y [expr {[$root_place yMax] / double([[ord::get_db_block] getDbUnitsPerMicron]) + 15.0}]
set delay_count 0
while {[mean_clock_arrival clk_core shift_slow] - [mean_clock_arrival clk_reg shift_slow] > 0.06 && $delay_count < 40} {
    insert_buffer -buffer_cell $delay_cell -net [$root_net getName] \
        -location [list $root_x $root_y] \
        -buffer_name clk_reg_delay_$delay_count -net_name clk_reg_delay_$delay_count
    incr delay_count
    estimate_parasitics -placement
}
puts [format "clk_reg delay: %d buffers, mean arrival %.3f ns against %.3f ns of clk_core" \
    $delay_count [mean_clock_arrival clk_reg shift_slow] [mean_clock_arrival clk_core shift_slow]]
detailed_placement
estimate_parasitics -placement

puts "clock trees built, before repair:"
report_clock_skew
report_clock_latency
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Hold is repaired to 0.1 ns, which the SRAM inputs need at the fast corner,
# and setup keeps the placement's margin for the routes
set hold_margin  0.10
set setup_margin 0.35

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
buffer_bare_inputs sg13g2_buf_4

detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement

write_slack_summary $reports/cts_summary.rpt $scenes

report_clock_skew           >  $reports/cts_clocks.rpt
report_clock_skew -hold     >> $reports/cts_clocks.rpt
report_clock_latency        >> $reports/cts_clocks.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 \
    >  $reports/cts_timing.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 3 \
    >> $reports/cts_timing.rpt
report_checks -path_delay max -through [get_pins {*u_macro/A_DOUT[*]}] -group_path_count 5 \
    -format full_clock_expanded -digits 3 > $reports/cts_sram_read.rpt
report_design_area

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------

write_db  $::env(FLOW_DIR)/5_cts.odb
write_def $::env(FLOW_DIR)/5_cts.def
