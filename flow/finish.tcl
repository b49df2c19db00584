# ============================================================================
# finish.tcl  --  slew ECO on the routed database, fill, final reports
# ============================================================================

source flow/settings.tcl

foreach lib [concat $slow_libs $fast_libs] { read_liberty $lib }
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_db $::env(FLOW_DIR)/6_route.odb
set ::clock_tree_built 1
source flow/scenes.tcl

set reports $::env(FLOW_DIR)/reports
file mkdir $reports
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Slew ECO
# ----------------------------------------------------------------------------

# Repair on extracted wires leaves a few late paths in the multipliers of
# the south lane, each through one small gate that drives a net of about
# 190 fF around the inner macro row (run 021). Every driver of such a net on
# a path with less than eco_margin of setup slack at the slow corner, whose
# output slew or stage delay passes its bound, gets a buffer beside it,
# which takes all of its loads. Only the new buffers are placed, and only
# the nets that they split are routed again.
set eco_margin   0.15
set eco_slew     0.40
set eco_stage    0.40
set eco_buffer   sg13g2_buf_8
set route_layers [list -bottom_routing_layer $signal_bottom -top_routing_layer $signal_top]

# Slow-corner slack on the extracted wires, at the 1.12 capacitance scale of
# the final reports
proc read_slow_parasitics {rules folder} {
    extract_parasitics -ext_model_file $rules
    write_spef $folder/6_route.spef
    set source [open $folder/6_route.spef]
    set sink   [open $folder/6_route_slow.spef w]
    puts -nonewline $sink [regsub {\*C_UNIT 1 PF} [read $source] "*C_UNIT 1.12 PF"]
    close $source
    close $sink
    read_spef -corner func_slow $folder/6_route_slow.spef
}

# Drivers over the bounds on paths within the margin, less those done
proc late_drivers {margin slew_bound stage_bound done} {
    set drivers [dict create]
    foreach path [find_timing_paths -path_group clk_core -sort_by_slack -group_path_count 500 \
                      -endpoint_path_count 1 -slack_max $margin -scene func_slow] {
        set previous ""
        foreach point [get_property $path points] {
            set pin     [get_property $point pin]
            set arrival [get_property $point arrival]
            set stage   [expr {$previous eq "" ? 0.0 : $arrival - $previous}]
            set previous $arrival
            if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
            if {[get_property $pin slew_max] < $slew_bound && $stage < $stage_bound} continue
            set name [get_full_name $pin]
            if {[dict exists $done $name]} continue
            dict set drivers $name [list [get_property $pin slew_max] $stage]
        }
    }
    return $drivers
}

# Up to three passes, each on fresh parasitics, since a pass's routes move
# the next late paths
set done  [dict create]
set count 0
for {set pass 1} {$pass <= 3} {incr pass} {
    read_slow_parasitics $rcx_rules $::env(FLOW_DIR)
    set drivers [late_drivers $eco_margin $eco_slew $eco_stage $done]
    puts [format "slew ECO pass %d: setup WNS %.3f ns, %d drivers over %.2f ns of slew or stage delay on paths within %.2f ns" \
        $pass [sta::worst_slack -max -scene func_slow] [dict size $drivers] $eco_slew $eco_margin]
    if {[dict size $drivers] == 0} break

    set placed_cells {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend placed_cells $inst
        }
    }
    global_route -start_incremental
    set split_nets {}
    dict for {pin_name figures} $drivers {
        dict set done $pin_name 1
        set pin  [get_pins $pin_name]
        set net  [get_full_name [get_nets -of_objects $pin]]
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        lassign [$inst getLocation] x y
        insert_buffer -buffer_cell $eco_buffer -net $net \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name eco_slew_$count -net_name eco_slew_$count
        lappend split_nets $net
        puts [format "slew ECO: %s (slew %.3f ns, stage %.3f ns) drives %s through eco_slew_%d" \
            $pin_name {*}$figures $net $count]
        incr count
    }
    detailed_placement
    foreach inst $placed_cells { $inst setPlacementStatus PLACED }
    foreach name $split_nets {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    detailed_route -output_drc $reports/eco_drc.rpt {*}$route_layers -verbose 1
}
puts "slew ECO: $count buffers"
check_placement -verbose

# ----------------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------------

# Decap wherever four sites or more are free, plain fill in the rest; the
# widest cell that fits is taken first. The sign-off's DRC found no marker
# on a layout filled this way after routing (run 028).
set fill_cells {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_placement -verbose

set antenna_count [check_antennas -report_file $reports/antenna.rpt]
set drc_count     [pnr_finish_route]
report_wire_length -summary -detailed_route > $reports/wire_length.rpt

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------

# The router's patches are dropped by extraction, so the layout is written
# first.
write_db  $::env(FLOW_DIR)/6_final.odb
write_def $::env(FLOW_DIR)/6_final.def
write_verilog $::env(FLOW_DIR)/6_final.v
write_sdc $::env(FLOW_DIR)/6_final.sdc

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

# The rules are nominal. Capacitance is scaled by 1.12 for the slow corner
# and 0.88 for the fast one, the spread of the kit's other rule sets.
extract_parasitics -ext_model_file $rcx_rules
write_spef $::env(FLOW_DIR)/6_final.spef

set source [open $::env(FLOW_DIR)/6_final.spef]
set nominal [read $source]
close $source
foreach {corner scale} {slow 1.12 fast 0.88} {
    set spef $::env(FLOW_DIR)/6_final_$corner.spef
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
puts $summary [format "%-22s %s" "markers and loops left" $drc_count]
close $summary

report_clock_skew           >  $reports/route_clocks.rpt
report_clock_skew -hold     >> $reports/route_clocks.rpt
report_clock_latency        >> $reports/route_clocks.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 \
    >  $reports/route_timing.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 3 \
    >> $reports/route_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/route_timing.rpt
report_design_area
