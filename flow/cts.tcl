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
# SRAM clock advance
# ----------------------------------------------------------------------------

# Read data goes from each SRAM straight into its record registers, with
# about 0.33 ns left for wire at the slow corner. Each SRAM clock pin is
# moved from its leaf to the net above, so that the macro sees its edge one
# buffer earlier than the record registers. A leaf left without loads is
# removed with its buffer. Write data and addresses, launched at the
# registers' latency, gain the same amount of hold.
set block [ord::get_db_block]
set leaves {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    foreach pin {A_CLK B_CLK} {
        set iterm [$inst findITerm $pin]
        dict lappend leaves [[$iterm getNet] getName] $iterm
    }
}

set advanced 0
dict for {leaf_name pins} $leaves {
    set leaf   [$block findNet $leaf_name]
    set buffer [[$leaf getFirstOutput] getInst]
    if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
        puts "SRAM clock advance: $leaf_name is driven by [[$buffer getMaster] getName], left as it is"
        continue
    }
    set parent ""
    foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} { set parent [$iterm getNet] }
    }
    set leaf_loads   [expr {[llength [$leaf getITerms]] - 1}]
    set parent_loads [expr {[llength [$parent getITerms]] - 1}]
    set emptied      [expr {$leaf_loads == [llength $pins]}]
    if {$parent_loads + [llength $pins] - $emptied > $leaf_size} {
        puts "SRAM clock advance: [$parent getName] has no room, [llength $pins] pins stay on $leaf_name"
        continue
    }
    foreach iterm $pins {
        $iterm disconnect
        $iterm connect $parent
        incr advanced
    }
    if {$emptied} {
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $leaf
    }
}
puts "SRAM clock advance: $advanced of [llength [concat {*}[dict values $leaves]]] clock pins moved up one level"

# ----------------------------------------------------------------------------
# Propagated timing
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc -mode func  $func_sdc
read_sdc -mode shift $shift_sdc
estimate_parasitics -placement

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

# Hold is repaired to 0.1 ns, which the SRAM inputs need at the fast corner
set hold_margin 0.10

repair_design
repair_timing -setup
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
