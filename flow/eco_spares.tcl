# ============================================================================
# eco_spares.tcl  --  metal-only ECO edit on spare cells
# ============================================================================

source flow/settings.tcl
source flow/spare_find.tcl

foreach lib [concat $slow_libs $fast_libs] { read_liberty $lib }
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_db $::env(ECO_START)/6_final.odb

set eco_dir $::env(ECO_DIR)
set reports $eco_dir/reports
set prefix  $::env(ECO_NET_PREFIX)
file mkdir $reports

set eco_gates {}
set eco_avoid {}
source $::env(ECO_EDIT)

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set fanout_limit 8

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------

proc escaped {name} {
    if {[string first "\\" $name] >= 0} { return $name }
    string map {[ \\[ ] \\]} $name
}

proc inst_of {name} {
    set inst [$::block findInst [escaped $name]]
    if {$inst eq "NULL"} { error "eco: no cell $name in the start database" }
    return $inst
}

proc iterm_of {name pin} {
    set iterm [[inst_of $name] findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: $name has no pin $pin" }
    return $iterm
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc is_signal {iterm} { expr {[[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} }
proc is_input {iterm} { expr {[is_signal $iterm] && [[$iterm getMTerm] getIoType] eq "INPUT"} }
proc is_output {iterm} { expr {[is_signal $iterm] && [[$iterm getMTerm] getIoType] eq "OUTPUT"} }

proc loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[is_input $iterm]} { incr count }
    }
    return $count
}

# Coordinate-wise median, which minimizes the Manhattan length to the points
proc median {points} {
    set xs [lsort -real [lmap point $points {lindex $point 0}]]
    set ys [lsort -real [lmap point $points {lindex $point 1}]]
    set middle [expr {[llength $points] / 2}]
    if {[llength $points] % 2} {
        return [list [lindex $xs $middle] [lindex $ys $middle]]
    }
    list [expr {([lindex $xs [expr {$middle - 1}]] + [lindex $xs $middle]) / 2.0}] \
         [expr {([lindex $ys [expr {$middle - 1}]] + [lindex $ys $middle]) / 2.0}]
}

proc mean {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

# Pins of every net before the edit, to find the nets that it touches
proc pin_set {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    lsort $pins
}
set start_pins [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set start_pins [$net getName] [pin_set $net]
}

# ----------------------------------------------------------------------------
# Nets
# ----------------------------------------------------------------------------

set nets [dict create]
dict for {name driver} $eco_start_nets {
    lassign $driver inst pin
    set net [[iterm_of $inst $pin] getNet]
    if {$net eq "NULL"} { error "eco: $inst/$pin drives no net" }
    dict set nets $name $net
}

proc net_of {name} {
    if {![dict exists $::nets $name]} {
        set net_name "$::prefix$name"
        if {[$::block findNet $net_name] ne "NULL"} { error "eco: net $net_name exists already" }
        dict set ::nets $name [odb::dbNet_create $::block $net_name]
    }
    dict get $::nets $name
}

# ----------------------------------------------------------------------------
# Counter flops
# ----------------------------------------------------------------------------

# The flops are the free spare flops on the ungated clk_core tree nearest
# the driver of the anchor net, or the overlay gates of the read data,
# unless the edit names their clusters
set overlay_points {}
foreach {pin name} $eco_moves {
    lappend overlay_points [center [inst_of [lindex $pin 0]]]
}
lassign [mean $overlay_points] overlay_x overlay_y
set flop_x $overlay_x
set flop_y $overlay_y
if {[info exists eco_flop_anchor]} {
    set points {}
    foreach name $eco_flop_anchor {
        if {$name eq "overlay"} {
            lappend points [list $overlay_x $overlay_y]
        } else {
            lassign [dict get $eco_start_nets $name] anchor_inst
            lappend points [center [inst_of $anchor_inst]]
        }
    }
    lassign [mean $points] flop_x flop_y
}

proc free_flops {} {
    set flops {}
    foreach inst [$::block getInsts] {
        if {![string match spare_* [$inst getName]]} continue
        if {[[$inst getMaster] getName] ne $::spare_flop || ![spare_is_free $inst]} continue
        set clock [[$inst findITerm CLK] getNet]
        if {$clock eq "NULL" || ![string match *clk_core* [$clock getName]]} continue
        lappend flops $inst
    }
    return $flops
}

set candidates {}
foreach inst [free_flops] {
    lassign [center $inst] x y
    lappend candidates [list $inst [expr {abs($x - $flop_x) + abs($y - $flop_y)}]]
}
set candidates [lsort -real -index 1 $candidates]
if {[llength $candidates] < [llength $eco_flops]} { error "eco: [llength $candidates] free clk_core spare flops" }

# An edit may name the spare cluster of each flop instead; the flop is
# then the first free clk_core spare flop of that cluster
proc cluster_flop {cluster} {
    foreach entry $::candidates {
        set inst [lindex $entry 0]
        if {$inst in [dict values $::taken]} continue
        if {[lindex [split [$inst getName] _] 1] eq $cluster} { return $inst }
    }
    error "eco: cluster $cluster has no free clk_core spare flop"
}

set taken [dict create]
set places [dict create]
set index 0
foreach name $eco_flops {
    if {[info exists eco_flop_clusters]} {
        set inst [cluster_flop [dict get $eco_flop_clusters $name]]
    } else {
        set inst [lindex $candidates $index 0]
        incr index
    }
    take_spare $inst
    dict set taken $name $inst
    dict set places $name [center $inst]
    dict set nets $name [[$inst findITerm Q] getNet]
}

# Each flop's reset pin joins the nearest RESET_B net of the unit's flops
# that has room under the fanout limit
set reset_nets {}
foreach inst [$block getInsts] {
    if {![string match "${eco_reset_unit}.*" [$inst getName]]} continue
    set iterm [$inst findITerm RESET_B]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    if {[$iterm getNet] ni $reset_nets} { lappend reset_nets [$iterm getNet] }
}
proc nearest_reset {flop} {
    set best NULL
    set best_distance 1e18
    foreach net $::reset_nets {
        if {[loads $net] >= $::fanout_limit} continue
        foreach iterm [$net getITerms] {
            lassign [center [$iterm getInst]] x y
            lassign [center $flop] fx fy
            set distance [expr {abs($x - $fx) + abs($y - $fy)}]
            if {$distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    list $best $best_distance
}

foreach name $eco_flops {
    set inst [dict get $taken $name]
    [$inst findITerm D] disconnect
    [$inst findITerm D] connect [net_of count_next_[string range $name end end]]
    lassign [nearest_reset $inst] net distance
    if {$net eq "NULL"} { error "eco: no $eco_reset_unit reset net has room" }
    [$inst findITerm RESET_B] disconnect
    [$inst findITerm RESET_B] connect $net
    puts [format "eco: flop %-8s %-24s reset %-14s %6.1f um away" $name [$inst getName] [$net getName] \
        [expr {$distance / double($dbu)}]]
}

# ----------------------------------------------------------------------------
# Gates
# ----------------------------------------------------------------------------

# Start places of the nets' fixed pins anchor each gate; gates then settle
# at the median of their neighbours over a few rounds, which keeps a far
# driver from pulling a whole cone, and take the nearest free spare of
# their master
set fixed [dict create]
proc anchor {name point} { dict lappend ::fixed $name $point }
dict for {name net} $nets {
    foreach iterm [$net getITerms] {
        if {[string match spare_* [[$iterm getInst] getName]]} continue
        anchor $name [center [$iterm getInst]]
    }
}
foreach {pin name} $eco_moves {
    anchor $name [center [inst_of [lindex $pin 0]]]
}
foreach name $eco_flops {
    anchor $name [dict get $places $name]
    anchor count_next_[string range $name end end] [dict get $places $name]
}

# A gate whose output reaches the counter's D pins stands at the median
# of those flops, so that each bit's logic and its late event input stay
# by its flop. A gate with a place hint stands by the driver of the net
# that it names. The others settle at the median of their neighbours.
set output_of [dict create]
set readers [dict create]
foreach gate $eco_gates {
    lassign $gate gate_name master wiring
    dict for {pin net} $wiring {
        if {$pin in {X Y}} { dict set output_of $gate_name $net } else { dict lappend readers $net $gate_name }
    }
}
proc reached {net seen} {
    if {[regexp {^count_next_(\d)$} $net -> bit]} { return [list [dict get $::places count_$bit]] }
    set points {}
    if {![dict exists $::readers $net]} { return {} }
    foreach gate_name [dict get $::readers $net] {
        if {$gate_name in $seen} continue
        lappend points {*}[reached [dict get $::output_of $gate_name] [concat $seen [list $gate_name]]]
    }
    return $points
}
proc driver_place {name} {
    if {[dict exists $::places $name]} { return [dict get $::places $name] }
    lassign [dict get $::eco_start_nets $name] inst
    center [inst_of $inst]
}

set gate_place [dict create]
set settled [dict create]
foreach gate $eco_gates {
    lassign $gate gate_name master wiring near
    dict set gate_place $gate_name [list $overlay_x $overlay_y]
    if {$near ne ""} {
        if {![dict exists $output_of $near]} { dict set gate_place $gate_name [driver_place $near] }
        dict set settled $gate_name 1
        continue
    }
    set points [reached [dict get $output_of $gate_name] [list $gate_name]]
    if {[llength $points]} {
        dict set gate_place $gate_name [median $points]
        dict set settled $gate_name 1
    }
}
proc net_points {name skip} {
    set points {}
    if {[dict exists $::fixed $name]} { set points [dict get $::fixed $name] }
    foreach gate $::eco_gates {
        lassign $gate gate_name master wiring
        if {$gate_name eq $skip} continue
        dict for {pin net} $wiring {
            if {$net eq $name} { lappend points [dict get $::gate_place $gate_name] }
        }
    }
    return $points
}
for {set round 0} {$round < 30} {incr round} {
    foreach gate $eco_gates {
        lassign $gate gate_name master wiring
        if {[dict exists $settled $gate_name]} continue
        set points {}
        dict for {pin net} $wiring { lappend points {*}[net_points $net $gate_name] }
        if {[llength $points]} { dict set gate_place $gate_name [median $points] }
    }
}

# The counter's gates take their spares first, so that each bit finds
# them in its own cluster, then the gates with a place hint, then the rest
# Inputs that a gate leaves unused are held at their non-controlling value
set tie_high_pins {
    sg13g2_nand2_1 {A B} sg13g2_nand3_1 {A B C} sg13g2_a21oi_1 {A1 A2}
    sg13g2_o21ai_1 {B1} sg13g2_mux2_1 {S}
}
proc tie_net {inst level} {
    set cluster [lindex [split [$inst getName] _] 1]
    if {$level eq "high"} {
        set net [$::block findNet spare_${cluster}_high]
        if {$net ne "NULL" && [loads $net] < $::fanout_limit} { return $net }
        error "eco: the tie-high net of cluster $cluster is full"
    }
    foreach net [$::block getNets] {
        if {[regexp "^spare_${cluster}_low_\\d+$" [$net getName]] && [loads $net] < $::fanout_limit} { return $net }
    }
    error "eco: no tie-low net of cluster $cluster has room"
}

foreach name $eco_avoid {
    if {![spare_is_free [inst_of $name]]} { error "eco: $name to leave out is not a free spare" }
}
set order {}
foreach gate $eco_gates {
    lassign $gate gate_name master wiring near
    set rank [expr {![dict exists $settled $gate_name] ? 2 : ($near ne "" ? 1 : 0)}]
    lappend order [list $gate $rank]
}
foreach entry [lsort -integer -index 1 $order] {
    set gate [lindex $entry 0]
    lassign $gate gate_name master wiring near
    # A gate whose hint names another gate stands by that gate's spare
    if {$near ne "" && [dict exists $output_of $near]} {
        if {![dict exists $taken $near]} { error "eco: $gate_name stands by $near, which is not placed before it" }
        dict set gate_place $gate_name [center [dict get $taken $near]]
    }
    lassign [dict get $gate_place $gate_name] x y
    set inst [nearest_spare $block $master [expr {$x / $dbu}] [expr {$y / $dbu}] $eco_avoid]
    if {$inst eq "NULL"} { error "eco: no free $master is left for $gate_name" }
    take_spare $inst
    dict set taken $gate_name $inst
    set used {}
    dict for {pin name} $wiring {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "eco: $master has no pin $pin" }
        $iterm disconnect
        $iterm connect [net_of $name]
        lappend used $pin
    }
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![is_input $iterm] || $pin in $used} continue
        set high [expr {[dict exists $tie_high_pins $master] && $pin in [dict get $tie_high_pins $master]}]
        $iterm disconnect
        $iterm connect [tie_net $inst [expr {$high ? "high" : "low"}]]
        puts "eco: $gate_name [$inst getName]/$pin unused, tied [expr {$high ? "high" : "low"}]"
    }
}

# ----------------------------------------------------------------------------
# Start pins
# ----------------------------------------------------------------------------

foreach {pin name} $eco_moves {
    set iterm [iterm_of {*}$pin]
    $iterm disconnect
    $iterm connect [net_of $name]
}

# ----------------------------------------------------------------------------
# Long wires
# ----------------------------------------------------------------------------

# A spare gate or flop drives a long net poorly, so a net of the change
# whose pins span more than eco_buffer_span um gets a free spare buf_4, if
# one stands within eco_buffer_reach um of its driver; the buffer then
# drives every load but a scan input. The nets are listed before any
# buffer is added.
proc span {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [center [$iterm getInst]] x y
        lappend xs $x
        lappend ys $y
    }
    expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
           [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::dbu)}
}
set buffered 0
if {[info exists eco_buffer_span]} {
    set long {}
    foreach inst [dict values $taken] {
        if {[string match *buf* [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
            if {![is_output $iterm] || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            if {[loads $net] >= 1 && [span $net] > $eco_buffer_span} {
                lappend long [list $net $inst [string match $::spare_flop [[$inst getMaster] getName]]]
            }
        }
    }
    # Gates' nets go first and flops' outputs last, since a flop drives
    # better than a spare gate
    set long [lsort -integer -index 2 $long]
    foreach entry $long {
        lassign $entry net inst
        lassign [center $inst] x y
        set buffer [nearest_spare $block sg13g2_buf_4 [expr {$x / $dbu}] [expr {$y / $dbu}] $eco_avoid]
        if {$buffer eq "NULL"} continue
        lassign [center $buffer] bx by
        if {abs($bx - $x) + abs($by - $y) > $eco_buffer_reach * $dbu} {
            puts [format "eco: %s spans %.1f um, no free buf_4 near its driver" [$net getName] [span $net]]
            continue
        }
        take_spare $buffer
        set name buffer_[string range [$net getName] [string length $prefix] end]
        dict set taken $name $buffer
        set out [net_of $name]
        foreach load [$net getITerms] {
            if {![is_input $load] || [[$load getMTerm] getName] eq "SCD"} continue
            $load disconnect
            $load connect $out
        }
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $out
        incr buffered
        puts [format "eco: %s buffered by %s, %.1f um span" [$net getName] [$buffer getName] [span $out]]
    }
}
puts "eco: $buffered long nets buffered"

# ----------------------------------------------------------------------------
# Checks of the edit
# ----------------------------------------------------------------------------

set touched {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [pin_set $net]} {
        lappend touched $net
    }
}

set problems 0
foreach net $touched {
    set drivers 0
    foreach iterm [$net getITerms] {
        if {[is_output $iterm]} { incr drivers }
    }
    if {$drivers + [llength [$net getBTerms]] == 0} {
        puts "eco: [$net getName] has no driver"
        incr problems
    }
    if {[loads $net] > $fanout_limit} {
        puts "eco: [$net getName] drives [loads $net] loads"
        incr problems
    }
    if {[loads $net] == 0 && ![string match spare_* [$net getName]]} {
        puts "eco: [$net getName] has no load"
        incr problems
    }
}
foreach inst [dict values $taken] {
    foreach iterm [$inst getITerms] {
        if {[is_input $iterm] && [$iterm getNet] eq "NULL"} {
            puts "eco: [$inst getName]/[[$iterm getMTerm] getName] is open"
            incr problems
        }
    }
}
if {$problems} { error "eco: $problems problems in the edit" }

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set out [open $reports/eco_spares.rpt w]
puts $out [format "%-14s %-26s %-16s %10s %10s" function spare master "x (um)" "y (um)"]
foreach name [dict keys $taken] {
    set inst [dict get $taken $name]
    lassign [center $inst] x y
    puts $out [format "%-14s %-26s %-16s %10.2f %10.2f" $name [$inst getName] [[$inst getMaster] getName] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
close $out

set by_master [dict create]
set by_cluster [dict create]
foreach inst [dict values $taken] {
    dict incr by_master [[$inst getMaster] getName]
    dict incr by_cluster [lindex [split [$inst getName] _] 1]
}
puts "eco: spares taken by master: $by_master"
puts "eco: spares taken by cluster: $by_cluster"

# Half perimeter of each touched net's pins, the longest first
set lengths {}
foreach net $touched {
    if {[llength [$net getITerms]] < 2} continue
    lappend lengths [list [$net getName] [span $net]]
}
set lengths [lsort -real -decreasing -index 1 $lengths]
puts [format "eco: largest half perimeter of a touched net: %s, %.1f um" {*}[lindex $lengths 0]]

set out [open $eco_dir/touched_nets.txt w]
foreach net $touched { puts $out [$net getName] }
close $out
set out [open $reports/eco_net_lengths.rpt w]
foreach entry $lengths { puts $out [format "%-36s %8.1f" {*}$entry] }
close $out
puts "eco: [llength $touched] nets touched"

# The touched nets lose their wires; every other wire is kept as it is
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

write_db  $eco_dir/eco_edit.odb
write_def $eco_dir/eco_edit.def

# ----------------------------------------------------------------------------
# Estimated timing
# ----------------------------------------------------------------------------

# Wires of the placed pins, to judge the edit before it is routed
set ::clock_tree_built 1
source flow/scenes.tcl
estimate_parasitics -placement
write_slack_summary $reports/eco_edit_summary.rpt $scenes
puts [exec cat $reports/eco_edit_summary.rpt]
report_checks -through [get_nets ${prefix}*] -path_delay max -group_path_count 5 -fields {slew cap fanout} \
    -digits 3 > $reports/eco_edit_timing.rpt
report_checks -through [get_nets ${prefix}*] -path_delay min -group_path_count 5 -digits 3 >> $reports/eco_edit_timing.rpt
