# ============================================================================
# scan.tcl  --  scan flop swap and chain stitching by location
# ============================================================================

source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib $slow_libs { read_liberty $lib }
read_db $::env(FLOW_DIR)/1_floorplan.odb
read_sdc $func_sdc
read_sdc $lead_sdc

set db    [ord::get_db]
set block [ord::get_db_block]

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# ----------------------------------------------------------------------------
# Swap flops to their scan twins
# ----------------------------------------------------------------------------

# Each flop is rebuilt under its own name on the scan master, with its
# pins reconnected and SCE on scan_en. SCD is tied up when the chains are
# stitched below.
set scan_en_net [port_net $block scan_en]
set swapped 0
foreach {plain scan} $scan_swaps {
    set scan_master [$db findMaster $scan]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $plain} continue
        set name [$inst getName]
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} { dict set pins [[$iterm getMTerm] getName] $net }
        }
        odb::dbInst_destroy $inst
        set twin [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $pins { [$twin findITerm $pin] connect $net }
        [$twin findITerm SCE] connect $scan_en_net
        incr swapped
    }
}
puts "scan: $swapped flops swapped to scan flops"

foreach {plain scan} $scan_swaps {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $plain} { error "flop [$inst getName] left unswapped" }
    }
}

# ----------------------------------------------------------------------------
# Rough placement for stitching
# ----------------------------------------------------------------------------

global_placement -density $scan_density -overflow 0.3

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

set dbu [$block getDbUnitsPerMicron]

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

source flow/spares.tcl

# ----------------------------------------------------------------------------
# Chains by clock domain
# ----------------------------------------------------------------------------

# Every scan flop must belong to exactly one clock
set scan_masters [dict values $scan_swaps]
set domains {}
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    foreach cell [all_registers -clock $clock -cells] {
        set inst [$block findInst [get_full_name $cell]]
        if {[[$inst getMaster] getName] ni $scan_masters || [string match spare_* [$inst getName]]} continue
        dict lappend domains $clock $inst
    }
}
# The timer has not seen the new spare flops yet; they join the domain of
# the clock on which they were made
foreach {clock inst} $spare_flops {
    if {![dict exists $domains $clock]} { error "scan: no domain $clock for [$inst getName]" }
    dict lappend domains $clock $inst
}
set total 0
dict for {clock insts} $domains { incr total [llength $insts] }
set flop_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters} { incr flop_count }
}
if {$total != $flop_count} {
    error "scan: $flop_count scan flops, but $total found in clock domains"
}

# Smaller domains get the fewest chains that hold them, the largest the rest
set largest [lindex [lsort -stride 2 -index 1 -command {apply {{a b} {expr {[llength $a] - [llength $b]}}}} $domains] end-1]
set chain_counts {}
set left $scan_chains
dict for {clock insts} $domains {
    if {$clock eq $largest} continue
    set count [expr {max(1, int(ceil([llength $insts] / double($chain_limit))))}]
    dict set chain_counts $clock $count
    incr left -$count
}
dict set chain_counts $largest $left
dict for {clock count} $chain_counts {
    set length [expr {int(ceil([llength [dict get $domains $clock]] / double($count)))}]
    if {$count < 1 || $length > $chain_limit} {
        error "scan: $clock needs chains of $length flops in $count chains"
    }
}

# A flop whose Q feeds only one flop's D may be the first stage of a
# synchronizer. A chain never ends on one, because the scan output would
# load the first stage.
proc single_load {inst} {
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} { return 0 }
    set loads [$net getITerms]
    if {[llength $loads] != 2 || [llength [$net getBTerms]] != 0} { return 0 }
    foreach iterm $loads {
        if {[$iterm getInst] ne $inst && [[$iterm getMTerm] getName] eq "D"} { return 1 }
    }
    return 0
}

# Order a domain's flops into vertical slices of equal count, one slice
# to a chain, and snake through bands of each slice.
set band [expr {40.0 * $dbu}]
set chains {}
dict for {clock insts} $domains {
    set count [dict get $chain_counts $clock]
    set by_x  [lsort -integer -index 1 [lmap inst $insts {list $inst {*}[center $inst]}]]
    set size  [expr {int(ceil([llength $by_x] / double($count)))}]
    for {set index 0} {$index < $count} {incr index} {
        set slice [lrange $by_x [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]
        set keyed [lmap entry $slice {
            lassign $entry inst x y
            set row [expr {int($y / $band)}]
            list $inst $row [expr {$row % 2 ? -$x : $x}]
        }]
        set order [lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {lindex $entry 0}]
        for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
            if {![single_load [lindex $order $last]]} break
        }
        if {$last < 0} { error "scan: no flop of $clock can end a chain" }
        set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
        lappend chains [list $clock $order]
    }
}
if {[llength $chains] != $scan_chains} {
    error "scan: [llength $chains] chains built, $scan_chains expected"
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

# The RTL drives the scan outputs low. The tie and buffers behind each
# output are removed once the port moves to the end of its chain.
proc remove_dead_drivers {net} {
    if {[llength [$net getBTerms]] || [llength [$net getITerms]] != 1} return
    set driver [[lindex [$net getITerms] 0] getInst]
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    foreach input $inputs { remove_dead_drivers $input }
}

set index 0
foreach chain $chains {
    lassign $chain clock order
    set previous [port_net $block "scan_in\[$index\]"]
    set serial 0
    foreach inst $order {
        [$inst findITerm SCD] connect $previous
        set q [$inst findITerm Q]
        set previous [$q getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_q_${index}_$serial"]
            $q connect $previous
        }
        incr serial
    }
    set out  [$block findBTerm "scan_out\[$index\]"]
    set tied [$out getNet]
    $out disconnect
    $out connect $previous
    if {$tied ne "NULL"} { remove_dead_drivers $tied }
    puts [format "scan: chain %2d  %-8s  %5d flops" $index $clock [llength $order]]
    incr index
}

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------

write_db  $::env(FLOW_DIR)/2_scan.odb
write_def $::env(FLOW_DIR)/2_scan.def
