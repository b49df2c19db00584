# ============================================================================
# eco_final.tcl  --  database, netlist and timing of the ECO's layout
# ============================================================================

source flow/settings.tcl

foreach lib [concat $slow_libs $fast_libs] { read_liberty $lib }
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(ECO_DIR)/6_final.def
set ::clock_tree_built 1
source flow/scenes.tcl

set eco_dir $::env(ECO_DIR)
set reports $eco_dir/reports
set block [ord::get_db_block]

# dont_touch is not in the DEF: the start's list holds again but for the
# spares that the edit took
set taken [dict create]
set source [open $reports/eco_spares.rpt]
gets $source
while {[gets $source line] >= 0} { dict set taken [lindex $line 1] 1 }
close $source
set source [open $::env(ECO_START)/6_final.dont_touch]
set kept 0
while {[gets $source name] >= 0} {
    if {$name eq "" || [dict exists $taken $name]} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco: dont_touch cell $name is not in the layout" }
    $inst setDoNotTouch 1
    incr kept
}
close $source
puts "eco: dont_touch on $kept cells, [dict size $taken] spares taken"

set antenna_count [check_antennas -report_file $reports/antenna.rpt]
puts "eco: $antenna_count antenna violations"

write_db      $eco_dir/6_final.odb
write_verilog $eco_dir/6_final.v
write_sdc     $eco_dir/6_final.sdc

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

# Nominal rules with capacitance scaled by 1.12 (slow) and 0.88 (fast), as
# in the release's own reports
extract_parasitics -ext_model_file $rcx_rules
write_spef $eco_dir/6_final.spef
set source [open $eco_dir/6_final.spef]
set nominal [read $source]
close $source
foreach {corner scale} {slow 1.12 fast 0.88} {
    set spef $eco_dir/6_final_$corner.spef
    set sink [open $spef w]
    puts -nonewline $sink [regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF"]
    close $sink
    read_spef -corner func_$corner  $spef
    read_spef -corner shift_$corner $spef
}
unset nominal

write_slack_summary $reports/route_summary.rpt $scenes
set summary [open $reports/route_summary.rpt a]
puts $summary ""
puts $summary [format "%-22s %d" "antenna violations" $antenna_count]
close $summary
puts [exec cat $reports/route_summary.rpt]

# Read data register: the overlay's inputs and the deep path through the
# released read mux
set out [open $reports/eco_rdata.rpt w]
puts $out [format "%-12s %10s %10s  %s" endpoint "setup" "hold" "worst setup start"]
foreach bit {0 1 2 3 4 5 6 7} {
    set pin [get_pins "u_regs.rdata_q\\\[$bit\\\]\$_DFF_PP0_/D"]
    set late  [lindex [find_timing_paths -to $pin -scene func_slow -path_delay max] 0]
    set early [lindex [find_timing_paths -to $pin -scene func_fast -path_delay min] 0]
    puts $out [format "rdata_q\[%d\]   %10.3f %10.3f  %s" $bit [get_property $late slack] \
        [get_property $early slack] [get_full_name [get_property $late startpoint]]]
}
close $out
puts [exec cat $reports/eco_rdata.rpt]

report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 \
    >  $reports/route_timing.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 3 \
    >> $reports/route_timing.rpt
report_checks -through [get_nets $::env(ECO_NET_PREFIX)*] -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 \
    >> $reports/route_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/route_timing.rpt
