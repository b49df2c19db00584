# ============================================================================
# port_timing.tcl  --  flat port timing of the routed block
# ============================================================================

source flow/settings.tcl

set corner $::env(CHECK_CORNER)
set clock  $::env(CHECK_CLOCK)
switch $corner {
    slow_1p08V_125C { set libs $slow_libs }
    typ_1p20V_25C   { set libs $typical_libs }
    fast_1p32V_m40C { set libs $fast_libs }
    default         { error "unknown corner $corner" }
}
foreach lib $libs { read_liberty $lib }
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_db $::env(CHECK_ODB)
read_spef $::env(CHECK_SPEF)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The model's SDC is read without its port budgets, so that each port
# counts from the edge at the clock port as a model's arcs do. Delay bounds
# are left out because the model keeps the physical arcs under them, and
# so are exceptions that name -to or -through, which the model leaves out.
set ::clock_tree_built 1
set held {set_input_delay set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path}
foreach command $held { rename $command ::held_$command }
proc set_input_delay  {args} {}
proc set_output_delay {args} {}
proc set_max_delay    {args} {}
proc set_min_delay    {args} {}
proc directed {arguments} {
    expr {[lsearch -regexp $arguments {^-(rise_|fall_)?(to|through)$}] >= 0}
}
proc set_false_path {args} {
    if {![directed $args]} { ::held_set_false_path {*}$args }
}
proc set_multicycle_path {args} {
    if {![directed $args]} { ::held_set_multicycle_path {*}$args }
}
read_sdc $::env(CHECK_SDC)
foreach command $held {
    rename $command {}
    rename ::held_$command $command
}

set inputs  [all_inputs -no_clocks]
set outputs [all_outputs]
set_input_delay  0 -clock $clock $inputs
set_output_delay 0 -clock $clock $outputs

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# Input checks are data arrival less capture clock latency plus the
# register's own check, as the model builds them. Outputs take the data
# arrival from the clock edge.
proc worst {values side} {
    if {![llength $values]} { return "" }
    return [tcl::mathfunc::$side {*}$values]
}

set out [open $::env(CHECK_OUT) w]
set capture [get_clocks $clock]
foreach port $inputs {
    set name [get_full_name $port]
    foreach edge {rise fall} {
        foreach {check side} {setup max hold min} {
            set margins {}
            foreach path_end [find_timing_paths -${edge}_from $port -to $capture -path_delay $side \
                                  -group_path_count 20 -endpoint_path_count 1] {
                if {![$path_end is_check]} continue
                set arrival [$path_end data_arrival_time]
                set latency [$path_end target_clk_delay]
                set margin  [$path_end margin]
                if {$check eq "setup"} {
                    lappend margins [expr {($arrival - $latency + $margin) * 1e9}]
                } else {
                    lappend margins [expr {($latency - $arrival + $margin) * 1e9}]
                }
            }
            set value [worst $margins max]
            if {$value ne ""} { puts $out [format "%s\t%s\t%s\t%s\t%.5f" $check $name $clock $edge $value] }
        }
    }
}
foreach port $outputs {
    set name [get_full_name $port]
    foreach edge {rise fall} {
        foreach {check side} {late max early min} {
            set arrivals {}
            foreach path_end [find_timing_paths -from $capture -${edge}_to $port -path_delay $side \
                                  -group_path_count 20 -endpoint_path_count 1] {
                lappend arrivals [expr {[$path_end data_arrival_time] * 1e9}]
            }
            set value [worst $arrivals $side]
            if {$value ne ""} { puts $out [format "%s\t%s\t%s\t%s\t%.5f" $check $name $clock $edge $value] }
        }
    }
}
close $out
