# ============================================================================
# scenes.tcl  --  modes, corners and wire models of the layout stages
# ============================================================================

# Both modes are timed together at both corners, so that repairs see the
# scan shift paths as well as the functional ones. The caller has read the
# libraries, the LEFs and the database.
# ----------------------------------------------------------------------------
# Modes and corners
# ----------------------------------------------------------------------------

read_sdc -mode func  $func_sdc
read_sdc -mode shift $shift_sdc

define_scene func_slow  -mode func  -liberty $slow_libs
define_scene func_fast  -mode func  -liberty $fast_libs
define_scene shift_slow -mode shift -liberty $slow_libs
define_scene shift_fast -mode shift -liberty $fast_libs
set scenes {func_slow func_fast shift_slow shift_fast}

# ----------------------------------------------------------------------------
# Router hooks
# ----------------------------------------------------------------------------

# The plain steps below serve any OpenROAD-compatible router. A router with
# steps of its own replaces them from the file in PNR_HOOKS.
proc pnr_wire_model {rules} {}
proc pnr_cts_options {} { return {} }
proc pnr_global_route_setup_options {} { return {} }
proc pnr_routed_repair {rules route_args} {}
proc pnr_finish_route {} { return "not counted" }
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
    source $::env(PNR_HOOKS)
}

source $::env(RC_SCRIPT)
pnr_wire_model $rcx_rules

# ----------------------------------------------------------------------------
# Cells and layers
# ----------------------------------------------------------------------------

set_dont_use $dont_use
set_routing_layers -signal ${route_bottom}-${signal_top} -clock ${route_bottom}-${signal_top}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Each input port other than a clock must drive exactly one buffer. Repairs
# may take out a port's buffer or hang logic beside it, so a stage ends by
# giving every such port a buffer of its own, kept from later repairs. The
# caller legalizes the new cells.
proc buffer_bare_inputs {buffer_cell} {
    set block [ord::get_db_block]
    set added 0
    foreach port [all_inputs -no_clocks] {
        set name  [get_full_name $port]
        set net   [[$block findBTerm $name] getNet]
        if {$net eq "NULL"} continue
        set loads [$net getITerms]
        if {[llength $loads] == 0} continue
        if {[llength $loads] == 1} {
            set master [[[lindex $loads 0] getInst] getMaster]
            if {[string match *_buf_* [$master getName]]} {
                set_dont_touch [get_cells [[[lindex $loads 0] getInst] getName]]
                continue
            }
        }
        set buffer [insert_buffer -buffer_cell $buffer_cell -net [$net getName] \
            -buffer_name ${name}_port -net_name ${name}_port]
        set_dont_touch $buffer
        incr added
    }
    puts "port buffers: $added added"
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Worst and total slack of each scene, one line each
proc write_slack_summary {path scenes} {
    set out [open $path w]
    puts $out [format "%-11s %9s %9s %9s %9s" scene "setup WNS" "TNS" "hold WNS" "TNS"]
    foreach scene $scenes {
        puts $out [format "%-11s %9.3f %9.3f %9.3f %9.3f" $scene \
            [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
            [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
    }
    close $out
}
