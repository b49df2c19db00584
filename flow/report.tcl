# ============================================================================
# report.tcl  --  placed timing, utilization and named paths
# ============================================================================

source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib $slow_libs { read_liberty $lib }
read_db $::env(FLOW_DIR)/4_place.odb
read_sdc $func_sdc
read_sdc $lead_sdc
source $::env(RC_SCRIPT)
set_routing_layers -signal ${route_bottom}-${signal_top} -clock ${route_bottom}-${signal_top}
estimate_parasitics -placement

set reports $::env(FLOW_DIR)/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# Cell area over the core less the union of macros and halos. The halo
# boxes of neighbouring macros overlap, so the union is taken on a grid
# of their edges.
set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set core  [$block getCoreArea]
set cx0 [$core xMin]; set cy0 [$core yMin]; set cx1 [$core xMax]; set cy1 [$core yMax]
set halo [expr {round($macro_halo * $dbu)}]

set cell_area 0.0
set boxes {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set box [$inst getBBox]
        lappend boxes [list [expr {max([$box xMin] - $halo, $cx0)}] [expr {max([$box yMin] - $halo, $cy0)}] \
                            [expr {min([$box xMax] + $halo, $cx1)}] [expr {min([$box yMax] + $halo, $cy1)}]]
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    }
}
set xs [lsort -integer -unique [concat {*}[lmap box $boxes {list [lindex $box 0] [lindex $box 2]}]]]
set ys [lsort -integer -unique [concat {*}[lmap box $boxes {list [lindex $box 1] [lindex $box 3]}]]]
set blocked 0.0
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
        set mx [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2.0}]
        set my [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2.0}]
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$mx > $x0 && $mx < $x1 && $my > $y0 && $my < $y1} {
                set blocked [expr {$blocked + ([lindex $xs $i+1] - [lindex $xs $i]) * ([lindex $ys $j+1] - [lindex $ys $j]) / $dbu / $dbu}]
                break
            }
        }
    }
}
set core_area [expr {($cx1 - $cx0) * ($cy1 - $cy0) / $dbu / $dbu}]
set free_area [expr {$core_area - $blocked}]

set out [open $reports/utilization.rpt w]
puts $out [format "%-28s %12.1f um2" "core"                     $core_area]
puts $out [format "%-28s %12.1f um2" "macros and halos"         $blocked]
puts $out [format "%-28s %12.1f um2" "core less macros, halos" $free_area]
puts $out [format "%-28s %12.1f um2" "standard cells"           $cell_area]
puts $out [format "%-28s %12.1f %%"  "utilization"              [expr {100.0 * $cell_area / $free_area}]]
puts $out [format "%-28s %12.1f um2" "core for 66%"             [expr {$cell_area / 0.66 + $blocked}]]
close $out

# ----------------------------------------------------------------------------
# Timing at the slow corner
# ----------------------------------------------------------------------------

proc registers_matching {pattern} {
    set found {}
    foreach cell [all_registers -cells] {
        if {[string match $pattern [get_full_name $cell]]} { lappend found $cell }
    }
    return $found
}

set out $reports/timing.rpt
set summary [open $out w]
puts $summary [format "%-12s %10.3f ns" "setup WNS" [worst_slack -max]]
puts $summary [format "%-12s %10.3f ns" "setup TNS" [total_negative_slack -max]]
puts $summary [format "%-12s %10.3f ns" "hold WNS"  [worst_slack -min]]
puts $summary [format "%-12s %10d"      "failing"   [sta::endpoint_violation_count max]]
close $summary

report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 >> $out
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out

# SRAM read data into its registers
set sram_out [get_pins -quiet {*u_macro/A_DOUT[*]}]
if {[llength $sram_out]} {
    report_checks -path_delay max -through $sram_out -group_path_count 5 \
        -fields {slew cap fanout} -digits 3 > $reports/sram_read.rpt
}

# Phase recursion loops of the deramp and the reramp
foreach unit {u_dr_phase u_rr_phase} {
    set loop [registers_matching "$unit.*"]
    if {[llength $loop]} {
        report_checks -path_delay max -from $loop -to $loop -group_path_count 5 \
            -fields {slew cap fanout} -digits 3 > $reports/phase_loop_$unit.rpt
    } else {
        set note [open $reports/phase_loop_$unit.rpt w]
        puts $note "no registers under $unit"
        close $note
    }
}

report_worst_slack -max
report_tns
