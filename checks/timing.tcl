# ============================================================================
# timing.tcl  --  slack and port register clocks, one mode and corner
# ============================================================================

source flow/settings.tcl

set mode   $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set libs   [dict get [dict create slow $slow_libs fast $fast_libs] $corner]
set sdc    [dict get [dict create func $func_sdc shift $shift_sdc] $mode]

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib $libs { read_liberty $lib }
read_def $::env(CHECK_DEF)

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------

# Clocks are propagated once a tree is built, which the SDC reads from
# this flag. Before the tree the clock ports drive the registers directly.
set clock_net_pins [get_pins -quiet -of_objects [get_nets -of_objects [get_ports {clk_core clk_reg}]]]
set direct 0
foreach pin $clock_net_pins {
    if {[get_property $pin is_register_clock]} { incr direct }
}
set ::clock_tree_built [expr {$direct == 0}]
read_sdc $sdc

if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
    set parasitics extracted
} else {
    source $::env(RC_SCRIPT)
    set_routing_layers -signal ${route_bottom}-${signal_top} -clock ${route_bottom}-${signal_top}
    estimate_parasitics -placement
    set parasitics estimated
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

set out [open $::env(CHECK_OUT) w]
puts $out "parasitics $parasitics"
puts $out "clocks [expr {$::clock_tree_built ? {propagated} : {ideal}}]"
puts $out [format "setup_wns %.4f" [worst_slack -max]]
puts $out [format "setup_tns %.4f" [total_negative_slack -max]]
puts $out [format "setup_failing %d" [sta::endpoint_violation_count max]]
puts $out [format "hold_wns %.4f" [worst_slack -min]]
puts $out [format "hold_tns %.4f" [total_negative_slack -min]]
puts $out [format "hold_failing %d" [sta::endpoint_violation_count min]]

report_checks -path_delay max -group_path_count 5 -digits 3 > $::env(CHECK_OUT).setup
report_checks -path_delay min -group_path_count 5 -digits 3 > $::env(CHECK_OUT).hold

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# Registers that take an input port or launch an output port, by clock.
# Latency is midway between early and late arrival, so the derates do not
# count as skew.
if {$mode eq "func"} {
    set port_groups {clk_core {s_axis_* m_axis_*} clk_reg {reg_*}}
} else {
    set port_groups {clk_core {scan_in* scan_out*} clk_reg {scan_in* scan_out*}}
}

foreach {clock patterns} $port_groups {
    set inputs  [get_ports -quiet $patterns -filter "direction == input"]
    set outputs [get_ports -quiet $patterns -filter "direction == output"]
    set touched {}
    if {[llength $inputs]} {
        foreach cell [get_fanout -from $inputs -endpoints_only -only_cells] { dict set touched [get_full_name $cell] 1 }
    }
    if {[llength $outputs]} {
        foreach cell [get_fanin -to $outputs -startpoints_only -only_cells] { dict set touched [get_full_name $cell] 1 }
    }
    set registers {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set cell [get_property $pin instance]
        if {[dict exists $touched [get_full_name $cell]] && ![get_property $cell is_macro]} {
            lappend registers $pin
        }
    }
    if {!$::clock_tree_built} {
        puts $out "port_registers $clock [llength $registers] ideal"
        continue
    }
    set latencies {}
    foreach pin $registers {
        set late  [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        lappend latencies [expr {($late + $early) / 2.0}]
    }
    if {![llength $latencies]} {
        puts $out "port_registers $clock 0 0 0 0"
        continue
    }
    set low  [tcl::mathfunc::min {*}$latencies]
    set high [tcl::mathfunc::max {*}$latencies]
    puts $out [format "port_registers %s %d %.4f %.4f %.4f" $clock [llength $latencies] $low $high [expr {$high - $low}]]
}

# ----------------------------------------------------------------------------
# Core clock and SRAM lead
# ----------------------------------------------------------------------------

# Latency and skew over every clk_core flop, and the lead of each SRAM's
# clock pin over the mean of its 32 record registers, midway between early
# and late arrival
proc mid_arrival {pin} {
    expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}
}

if {$mode eq "func" && $::clock_tree_built} {
    set mids {}
    foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
        if {[get_property [get_property $pin instance] ref_name] eq $sram_master} continue
        lappend mids [mid_arrival $pin]
    }
    set low  [tcl::mathfunc::min {*}$mids]
    set high [tcl::mathfunc::max {*}$mids]
    puts $out [format "core_clock %d %.4f %.4f %.4f" [llength $mids] \
        [expr {[tcl::mathop::+ {*}$mids] / [llength $mids]}] $low $high]

    for {set index 0} {$index < 12} {incr index} {
        set lane  [expr {$index / 6}]
        set first [expr {32 * ($index % 6)}]
        set records {}
        for {set bit $first} {$bit < $first + 32} {incr bit} {
            foreach cell [get_cells "u_psum.g_lane\\\[$lane\\\].record\\\[$bit\\\]*"] {
                lappend records [mid_arrival [get_pins [get_full_name $cell]/CLK]]
            }
        }
        if {[llength $records] != 32} { error "[llength $records] record registers for SRAM $index" }
        set sram [mid_arrival [get_pins u_psum.u_ram$index.u_macro/A_CLK]]
        puts $out [format "sram_lead u_ram%d %.4f" $index [expr {[tcl::mathop::+ {*}$records] / 32.0 - $sram}]]
    }
}

close $out
