# ============================================================================
# timing_summary.tcl  --  slack, clocks and ports of one mode and corner
# ============================================================================

source flow/settings.tcl

set mode   $::env(SUMMARY_MODE)
set corner $::env(SUMMARY_CORNER)
switch $corner {
    slow_1p08V_125C { set libs $slow_libs }
    typ_1p20V_25C   { set libs $typical_libs }
    fast_1p32V_m40C { set libs $fast_libs }
    default         { error "unknown corner $corner" }
}
if {$mode ni {func func_175mhz shift}} { error "unknown mode $mode" }

set database   $::env(SUMMARY_ODB)
set parasitics $::env(SUMMARY_SPEF)
set sdc        $::env(SUMMARY_SDC)
foreach path [list $database $parasitics $sdc] {
    if {![file exists $path]} { error "missing $path" }
}

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib $libs { read_liberty $lib }
read_db $database

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------

read_spef $parasitics

# A SPEF of another layout leaves loaded drivers without parasitics, and
# their wires would then time as ideal. The B_DOUT pins of the SRAMs drive
# nothing and carry no parasitics on this layout, so drivers without loads
# are let through.
set annotation $::env(SUMMARY_OUT).annotation
report_parasitic_annotation -report_unannotated > $annotation
set channel [open $annotation]
set text [read $channel]
close $channel
if {![regexp {Found ([0-9]+) unannotated drivers} $text -> unannotated] ||
    ![regexp {Found ([0-9]+) partially unannotated drivers} $text -> partial]} {
    error "no driver counts in $annotation"
}
set listed 0
set loaded 0
foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    incr listed
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { set pin [get_ports -quiet $name] }
    if {$pin eq ""} { error "unknown driver $name in $annotation" }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set ends [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]]}]
    if {$ends > 1} { incr loaded }
}
if {$listed != $unannotated + $partial} {
    error "$annotation lists $listed drivers, counts $unannotated and $partial"
}
if {$loaded > 0 || $partial > 0} {
    error "$loaded loaded drivers without parasitics and $partial in part, see $annotation"
}

read_sdc $sdc

set out [open $::env(SUMMARY_OUT) w]
proc emit {args} { puts $::out [join $args \t] }
proc ns {value} { format %.4f $value }

emit mode   $mode
emit corner $corner
emit spef   $parasitics
emit sdc    $sdc

# ----------------------------------------------------------------------------
# Whole design
# ----------------------------------------------------------------------------

emit setup_wns     [ns [worst_slack -max]]
emit setup_tns     [ns [total_negative_slack -max]]
emit setup_failing [sta::endpoint_violation_count max]
emit hold_wns      [ns [worst_slack -min]]
emit hold_tns      [ns [total_negative_slack -min]]
emit hold_failing  [sta::endpoint_violation_count min]

# Worst path of a selection as slack, startpoint and endpoint, or "none"
# where the selection has no timed path
proc worst {side args} {
    set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$args]
    if {![llength $ends]} { return none }
    set end [lindex $ends 0]
    list [ns [get_property $end slack]] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
}

foreach group {clk_core clk_reg asynchronous} {
    emit group $group max {*}[worst max -path_group $group]
    emit group $group min {*}[worst min -path_group $group]
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Latency is midway between early and late arrival, so the derates do not
# count as skew. The SRAM clock pins are balanced early on purpose and are
# kept apart from the flops.
proc latency {pins} {
    set values {}
    foreach pin $pins {
        lappend values [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
    }
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    list [llength $values] [ns $low] [ns $mean] [ns $high] [ns [expr {$high - $low}]]
}

foreach clock {clk_core clk_reg} {
    set flops  {}
    set macros {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {[get_property [get_property $pin instance] ref_name] eq $::sram_master} {
            lappend macros $pin
        } else {
            lappend flops $pin
        }
    }
    if {![llength $flops]} { error "no flops on $clock" }
    emit latency $clock flops {*}[latency $flops]
    if {[llength $macros]} { emit latency $clock macros {*}[latency $macros] }
}
report_clock_latency -digits 4 > $::env(SUMMARY_OUT).latency
report_clock_skew -setup -digits 4 >  $::env(SUMMARY_OUT).skew
report_clock_skew -hold  -digits 4 >> $::env(SUMMARY_OUT).skew

# ----------------------------------------------------------------------------
# Interfaces
# ----------------------------------------------------------------------------

# Inputs, then outputs of each interface
set interfaces {
    input_stream  {{s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser} {s_axis_tready}}
    output_stream {{m_axis_tready} {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser}}
    register_port {{reg_req reg_we reg_addr[*] reg_wdata[*]} {reg_ack reg_rdata[*]}}
    scan          {{scan_in[*]} {scan_out[*]}}
    reset         {{rst_core_n rst_reg_n} {}}
}
dict for {interface ports} $interfaces {
    lassign $ports inputs outputs
    if {[llength $inputs]} {
        set objects [get_ports $inputs]
        emit port $interface in max {*}[worst max -from $objects]
        emit port $interface in min {*}[worst min -from $objects]
    }
    if {[llength $outputs]} {
        set objects [get_ports $outputs]
        emit port $interface out max {*}[worst max -to $objects]
        emit port $interface out min {*}[worst min -to $objects]
    }
}

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------

foreach {from to} {clk_reg clk_core clk_core clk_reg} {
    emit crossing $from $to max {*}[worst max -from [get_clocks $from] -to [get_clocks $to]]
    emit crossing $from $to min {*}[worst min -from [get_clocks $from] -to [get_clocks $to]]
}

close $out

report_checks -path_delay max -group_path_count 3 -digits 4 > $::env(SUMMARY_OUT).setup
report_checks -path_delay min -group_path_count 3 -digits 4 > $::env(SUMMARY_OUT).hold
