# ============================================================================
# eco.tcl  --  functional ECO on the routed release database
# ============================================================================

source flow/settings.tcl

foreach lib [concat $slow_libs $fast_libs] { read_liberty $lib }
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_db $::env(ECO_START)/6_final.odb
set ::clock_tree_built 1
source flow/scenes.tcl

set eco_dir $::env(ECO_DIR)
set reports $eco_dir/reports
file mkdir $reports
source $eco_dir/patch.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The release's layer adjustments, and an incremental global route opened
# before the edits so that it sees which nets change
set_global_routing_layer_adjustment Metal2        0.30
set_global_routing_layer_adjustment Metal3        0.25
set_global_routing_layer_adjustment Metal4-Metal5 0.05
set_global_routing_layer_adjustment TopMetal1     0.0
global_route -start_incremental

# Cells of the start, with their places, for the counts at the end
set start_places [dict create]
foreach inst [$block getInsts] {
    dict set start_places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
puts "eco: start database has [dict size $start_places] cells"

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------

set fanout_limit 8
set touched [dict create]
proc touch {net} { dict set ::touched [$net getName] $net }

# Names from the netlist carry their brackets escaped in the database, as
# the start's names do, so that DEF, SPEF and Verilog readers agree on them
proc escaped {name} {
    if {[string first "\\" $name] >= 0} { return $name }
    string map {[ \\[ ] \\]} $name
}

proc inst_of {name} {
    set inst [$::block findInst [escaped $name]]
    if {$inst eq "NULL"} { error "eco: no cell $name in the start database" }
    return $inst
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc is_output {iterm} { expr {[[$iterm getMTerm] getIoType] eq "OUTPUT"} }
proc is_input {iterm} {
    set mterm [$iterm getMTerm]
    expr {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}}
}

proc loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[is_input $iterm]} { incr count }
    }
    return $count
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[is_output $iterm]} { return [$iterm getInst] }
    }
    return NULL
}

proc is_buffer {inst} {
    expr {$inst ne "NULL" && [string match sg13g2_buf_* [[$inst getMaster] getName]]}
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[is_input $iterm]} { return [$iterm getNet] }
    }
    return NULL
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[is_output $iterm]} { return [$iterm getNet] }
    }
    return NULL
}

# Every net of a buffer tree carries the value of its root. A port's own
# net is left out, because a port drives its buffer alone.
proc tree_nets {net} {
    while {[is_buffer [driver $net]]} {
        set net [input_net [driver $net]]
    }
    set nets {}
    set front [list $net]
    while {[llength $front]} {
        set next {}
        foreach member $front {
            if {[llength [$member getBTerms]] == 0} {
                lappend nets $member
            }
            foreach iterm [$member getITerms] {
                set inst [$iterm getInst]
                if {[is_input $iterm] && [is_buffer $inst] && [output_net $inst] ne "NULL"} {
                    lappend next [output_net $inst]
                }
            }
        }
        set front $next
    }
    return $nets
}

# The net of a tree nearest a place that can take one more load, within a
# reach of its pins if one is given
proc nearest_with_room {nets place {reach 1e18}} {
    set best NULL
    set best_distance [expr {$reach * $::dbu}]
    foreach net $nets {
        if {[loads $net] >= $::fanout_limit} continue
        foreach iterm [$net getITerms] {
            set spot [center [$iterm getInst]]
            if {[distance $spot $place] < $best_distance} {
                set best $net
                set best_distance [distance $spot $place]
            }
        }
    }
    return $best
}

# ----------------------------------------------------------------------------
# New cells
# ----------------------------------------------------------------------------

# New flops are the scan twins of what synthesis gave, as in the scan stage
set new_insts {}
set new_nets [dict create]
set boundary [dict create]

proc new_net {name} {
    if {![dict exists $::new_nets $name]} {
        set net_name [escaped $name]
        if {[$::block findNet $net_name] ne "NULL" || [$::block findInst $net_name] ne "NULL"} {
            set net_name "eco1_$name"
        }
        dict set ::new_nets $name [odb::dbNet_create $::block $net_name]
    }
    return [dict get $::new_nets $name]
}

foreach entry $eco_registers {
    lassign $entry name master pins
    if {![dict exists $scan_swaps $master]} { error "eco: $name is a $master, which has no scan twin" }
    set inst [odb::dbInst_create $block [$db findMaster [dict get $scan_swaps $master]] [escaped $name]]
    lappend new_insts $inst
    dict for {pin token} $pins {
        if {[lindex $token 0] eq "clock"} {
            if {[lindex $token 1] ne "clk_core"} {
                error "eco: $name is clocked by [lindex $token 1], not by the ungated clk_core"
            }
        } elseif {[lindex $token 0] eq "new"} {
            [$inst findITerm $pin] connect [new_net [lindex $token 1]]
        } else {
            dict lappend boundary $inst [list $pin $token]
        }
    }
}
set eco_flops [lmap entry $eco_registers {$block findInst [escaped [lindex $entry 0]]}]

foreach entry $eco_gates {
    lassign $entry name master pins
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    lappend new_insts $inst
    dict for {pin token} $pins {
        if {[lindex $token 0] eq "new"} {
            [$inst findITerm $pin] connect [new_net [lindex $token 1]]
        } else {
            dict lappend boundary $inst [list $pin $token]
        }
    }
}
puts "eco: [llength $eco_flops] flops and [expr {[llength $new_insts] - [llength $eco_flops]}] gates created"

# Next-state nets of the changed registers, before any is reconnected
set start_d [dict create]
foreach entry $eco_changed {
    set register [inst_of [lindex $entry 0]]
    dict set start_d [lindex $entry 0] [[$register findITerm D] getNet]
}

# Start net and the cell that anchors it, for each boundary token
proc start_net {token} {
    switch [lindex $token 0] {
        q - pin {
            set inst [inst_of [lindex $token 1]]
            return [list [[$inst findITerm [lindex $token 2]] getNet] $inst]
        }
        d {
            return [list [dict get $::start_d [lindex $token 1]] [inst_of [lindex $token 1]]]
        }
        port {
            set bterm [$::block findBTerm [lindex $token 1]]
            if {$bterm eq "NULL"} { error "eco: no port [lindex $token 1]" }
            set net [$bterm getNet]
            set loads [lmap iterm [$net getITerms] {$iterm getInst}]
            if {[llength $loads] == 1 && [is_buffer [lindex $loads 0]]} {
                return [list [output_net [lindex $loads 0]] [lindex $loads 0]]
            }
            return [list $net [lindex $loads 0]]
        }
        default { error "eco: unknown token $token" }
    }
}

# ----------------------------------------------------------------------------
# Places
# ----------------------------------------------------------------------------

# Each new cell starts at the mean of the start cells that its logic pins
# read, then at the mean of its neighbours, new ones included, where start
# cells count three times, so that the last gate before a start register
# stays next to it. Reset pins are left out, because the reset tree reaches
# every corner.
set anchors [dict create]
dict for {inst entries} $boundary {
    foreach entry $entries {
        lassign $entry pin token
        if {$pin eq "RESET_B"} continue
        dict lappend anchors $inst [center [lindex [start_net $token] 1]]
    }
}
foreach entry $eco_changed {
    lassign $entry name token
    if {[lindex $token 0] eq "new"} {
        set net [new_net [lindex $token 1]]
        set inst [driver $net]
        dict lappend anchors $inst [center [inst_of $name]]
    }
}

proc mean {points} {
    set x 0
    set y 0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

set all_anchors [concat {*}[dict values $anchors]]
set place [dict create]
foreach inst $new_insts {
    dict set place $inst [expr {[dict exists $anchors $inst] ? [mean [dict get $anchors $inst]] : [mean $all_anchors]}]
}
for {set round 0} {$round < 30} {incr round} {
    foreach inst $new_insts {
        set points {}
        if {[dict exists $anchors $inst]} {
            foreach point [dict get $anchors $inst] { lappend points $point $point $point }
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [[$iterm getMTerm] getName] eq "RESET_B"} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour ne $inst && [dict exists $place $neighbour]} {
                    lappend points [dict get $place $neighbour]
                }
            }
        }
        if {[llength $points]} { dict set place $inst [mean $points] }
    }
}

# ----------------------------------------------------------------------------
# Legal sites
# ----------------------------------------------------------------------------

# New cells go only where fill or decap cells stand, so that no start cell
# moves.
# Fill cells are gathered into runs of abutting cells in each row, and each
# new cell takes the nearest run that is wide enough, at the site nearest
# its target. The fill cells under it are removed, and the gaps left beside
# it are filled again at the end.
set site_dbu [expr {int(round($site_width * $dbu))}]
set row_orient [dict create]
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    dict set row_orient $y [$row getOrient]
}

proc fill_runs {} {
    set by_row [dict create]
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
        lassign [$inst getLocation] x y
        dict lappend by_row $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] $inst]
    }
    set runs {}
    dict for {y cells} $by_row {
        set run {}
        foreach cell [lsort -integer -index 0 $cells] {
            lassign $cell x0 x1 inst
            if {[llength $run] && [lindex $run 1] == $x0} {
                lset run 1 $x1
                lset run 3 [concat [lindex $run 3] [list $inst]]
            } else {
                if {[llength $run]} { lappend runs $run }
                set run [list $x0 $x1 $y [list $inst]]
            }
        }
        if {[llength $run]} { lappend runs $run }
    }
    return $runs
}

proc place_in_fill {insts places} {
    set runs [fill_runs]
    set removed 0
    foreach inst $insts {
        set width [[$inst getMaster] getWidth]
        lassign [dict get $places $inst] tx ty
        set best -1
        set best_cost 1e18
        set index 0
        foreach run $runs {
            lassign $run x0 x1 y
            if {$x1 - $x0 >= $width} {
                set x [expr {min(max($tx - $width / 2, $x0), $x1 - $width)}]
                set cost [expr {abs($x + $width / 2 - $tx) + abs($y - $ty)}]
                if {$cost < $best_cost} {
                    set best $index
                    set best_cost $cost
                }
            }
            incr index
        }
        if {$best < 0} { error "eco: no fill run is wide enough for [$inst getName]" }
        lassign [lindex $runs $best] x0 x1 y fills
        set x [expr {min(max($tx - $width / 2, $x0), $x1 - $width)}]
        set x [expr {$x0 + (($x - $x0) / $::site_dbu) * $::site_dbu}]
        set left {}
        set right {}
        foreach fill $fills {
            lassign [$fill getLocation] fx
            set fx1 [expr {$fx + [[$fill getMaster] getWidth]}]
            if {$fx1 <= $x} {
                lappend left $fill
            } elseif {$fx >= $x + $width} {
                lappend right $fill
            } else {
                odb::dbInst_destroy $fill
                incr removed
            }
        }
        $inst setOrient [dict get $::row_orient $y]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set pieces {}
        if {[llength $left]} {
            set end [expr {[lindex [[lindex $left end] getLocation] 0] + [[[lindex $left end] getMaster] getWidth]}]
            lappend pieces [list $x0 $end $y $left]
        }
        if {[llength $right]} {
            lappend pieces [list [lindex [[lindex $right 0] getLocation] 0] $x1 $y $right]
        }
        set runs [lreplace $runs $best $best {*}$pieces]
    }
    puts "eco: [llength $insts] cells placed on fill sites, $removed fill cells removed under them"
}

place_in_fill $new_insts $place

# ----------------------------------------------------------------------------
# Boundary nets
# ----------------------------------------------------------------------------

# A new pin joins the nearest net of the start net's buffer tree that can
# take one more load, within reach where the tree has several nets. Where
# none can, a buffer is put on the
# nearest net of the tree: it takes over that net's load nearest the new
# pin and drives the new pin too, so that the net keeps its count. Later
# pins of the same tree may join the buffer's net.
set tree_buffers {}
set split_nets [dict create]
proc tree_root {net} {
    while {[is_buffer [driver $net]]} { set net [input_net [driver $net]] }
    if {![dict exists $::split_nets [$net getName]]} { dict set ::split_nets [$net getName] {} }
    return [$net getName]
}
proc join_tree {iterm token} {
    lassign [start_net $token] net
    set inst   [$iterm getInst]
    set root   [tree_root $net]
    set nets   [concat [tree_nets $net] [dict get $::split_nets $root]]
    set chosen [nearest_with_room $nets [center $inst]]
    if {$chosen eq "NULL"} {
        set near NULL
        set near_distance 1e18
        foreach member $nets {
            foreach load [$member getITerms] {
                if {![is_input $load] || [[$load getMTerm] getName] eq "CLK"} continue
                set gap [distance [center [$load getInst]] [center $inst]]
                if {$gap < $near_distance} {
                    set near $load
                    set near_distance $gap
                }
            }
        }
        if {$near eq "NULL"} { error "eco: the tree of [$net getName] has no load to hand over" }
        set index  [llength $::tree_buffers]
        set buffer [odb::dbInst_create $::block [$::db findMaster sg13g2_buf_2] eco1_split_$index]
        set member [$near getNet]
        set chosen [odb::dbNet_create $::block eco1_split_net_$index]
        touch $member
        $near disconnect
        $near connect $chosen
        [$buffer findITerm A] connect $member
        [$buffer findITerm X] connect $chosen
        lappend ::tree_buffers $buffer
        lappend ::new_insts $buffer
        dict lappend ::split_nets $root $chosen
        dict set ::place $buffer [mean [list [center $inst] [center [$near getInst]]]]
        puts "eco: [$member getName] is full, [$buffer getName] takes [[$near getInst] getName]/[[$near getMTerm] getName]"
    }
    $iterm connect $chosen
    touch $chosen
}

# Pins whose start net is one of a buffer tree (resets, scan enable,
# buffered register outputs) join it in clusters: a cluster takes a tree net
# with room within reach, or else a buffer of its own, fed from the nearest
# start net of the tree with room and placed beside that net's pins, so
# that the long branch hangs on the new buffer and not on the tree's driver.
set cluster_reach 150.0
set cluster_buffers {}
set tree_requests [dict create]
proc join_boundary {iterm token} {
    lassign [start_net $token] net
    if {[llength [tree_nets $net]] > 1} {
        dict lappend ::tree_requests [tree_root $net] [list $iterm $token]
    } else {
        join_tree $iterm $token
    }
}

proc join_clusters {} {
    set reach [expr {$::cluster_reach * $::dbu}]
    dict for {root requests} $::tree_requests {
        set left [lsort -integer -index 1 [lmap request $requests {list $request {*}[center [[lindex $request 0] getInst]]}]]
        while {[llength $left]} {
            lassign [lindex $left 0] first fx fy
            set cluster {}
            set rest {}
            foreach entry $left {
                lassign $entry request x y
                if {[llength $cluster] < $::fanout_limit - 1 && [distance [list $x $y] [list $fx $fy]] <= $reach} {
                    lappend cluster $request
                } else {
                    lappend rest $entry
                }
            }
            set left $rest
            set place [mean [lmap request $cluster {center [[lindex $request 0] getInst]}]]
            set nets [tree_nets [lindex [start_net [lindex $cluster 0 1]] 0]]
            set direct [nearest_with_room $nets $place $::cluster_reach]
            if {$direct ne "NULL" && [loads $direct] + [llength $cluster] <= $::fanout_limit} {
                foreach request $cluster { [lindex $request 0] connect $direct }
                touch $direct
                continue
            }
            set start_nets [lmap member $nets {expr {[string match eco1_tree_net_* [$member getName]] ? [continue] : $member}}]
            set feed [nearest_with_room $start_nets $place]
            if {$feed eq "NULL"} { error "eco: no net of the tree of $root has room" }
            set tap $place
            set tap_distance 1e18
            foreach iterm [$feed getITerms] {
                if {[distance [center [$iterm getInst]] $place] < $tap_distance} {
                    set tap [center [$iterm getInst]]
                    set tap_distance [distance $tap $place]
                }
            }
            set count [llength $::cluster_buffers]
            set buffer [odb::dbInst_create $::block [$::db findMaster sg13g2_buf_4] eco1_tree_$count]
            set net [odb::dbNet_create $::block eco1_tree_net_$count]
            lappend ::cluster_buffers $buffer
            [$buffer findITerm A] connect $feed
            [$buffer findITerm X] connect $net
            foreach request $cluster { [lindex $request 0] connect $net }
            touch $feed
            touch $net
            lappend ::new_insts $buffer
            dict set ::place $buffer $tap
            puts "eco: [$buffer getName] on [$feed getName] drives [llength $cluster] pins of the tree of $root"
        }
    }
    set ::tree_requests [dict create]
}

dict for {inst entries} $boundary {
    foreach entry $entries {
        lassign $entry pin token
        join_boundary [$inst findITerm $pin] $token
    }
}
join_clusters

# Changed registers take their new next state
foreach entry $eco_changed {
    lassign $entry name token
    set iterm [[inst_of $name] findITerm D]
    touch [$iterm getNet]
    $iterm disconnect
    if {[lindex $token 0] eq "new"} {
        $iterm connect [new_net [lindex $token 1]]
    } else {
        join_tree $iterm $token
    }
}
puts "eco: [llength $eco_changed] start registers take a new next state"

# Gates left without loads are removed, and then their own drivers
set removed 0
set front [dict values $touched]
while {[llength $front]} {
    set next {}
    foreach net $front {
        if {[loads $net] > 0 || [llength [$net getBTerms]]} continue
        set inst [driver $net]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
        if {[string match sg13g2_s*df* [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
            set input [$iterm getNet]
            if {$input ne "NULL" && [is_input $iterm]} { lappend next $input }
        }
        odb::dbInst_destroy $inst
        incr removed
    }
    set front $next
}
puts "eco: $removed start cells removed as dead"

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

# Leaves of the ungated clk_core tree: nets reached from the port through
# buffers alone whose loads are all flop clock pins
set clock_leaves {}
foreach net [tree_nets [[$block findBTerm clk_core] getNet]] {
    set sinks 0
    set other 0
    foreach iterm [$net getITerms] {
        if {[is_output $iterm]} continue
        if {[string match sg13g2_s*df* [[[$iterm getInst] getMaster] getName]]} { incr sinks } else { incr other }
    }
    if {$sinks > 0 && $other == 0} { lappend clock_leaves $net }
}
puts "eco: [llength $clock_leaves] leaves of the ungated clk_core tree"

# Each new flop takes the nearest leaf with room. Where the nearest leaf
# lies farther than a row of cells, a new leaf buffer is cloned from the
# nearest full leaf onto its parent net, if the parent has room.
set leaf_reach [expr {int(40.0 * $dbu)}]
set added_leaves {}
foreach flop $eco_flops {
    set leaf [nearest_with_room $clock_leaves [center $flop]]
    set near NULL
    set near_distance 1e18
    foreach net $clock_leaves {
        foreach iterm [$net getITerms] {
            if {[distance [center [$iterm getInst]] [center $flop]] < $near_distance} {
                set near $net
                set near_distance [distance [center [$iterm getInst]] [center $flop]]
            }
        }
    }
    set leaf_distance 1e18
    if {$leaf ne "NULL"} {
        foreach iterm [$leaf getITerms] {
            set leaf_distance [expr {min($leaf_distance, [distance [center [$iterm getInst]] [center $flop]])}]
        }
    }
    if {$leaf eq "NULL" || $leaf_distance > $leaf_reach} {
        set buffer [driver $near]
        set parent [input_net $buffer]
        if {[loads $parent] >= $fanout_limit} {
            error "eco: leaf [$near getName] and its parent [$parent getName] are full"
        }
        set index [llength $added_leaves]
        set clone [odb::dbInst_create $block [$buffer getMaster] eco1_clkbuf_leaf_$index]
        set leaf [odb::dbNet_create $block eco1_clknet_leaf_$index]
        [$clone findITerm A] connect $parent
        [$clone findITerm X] connect $leaf
        lappend clock_leaves $leaf
        lappend added_leaves $clone
        lappend new_insts $clone
        dict set place $clone [center $flop]
        touch $parent
        puts "eco: leaf buffer [$clone getName] added on [$parent getName] for [$flop getName]"
    }
    [$flop findITerm CLK] connect $leaf
    touch $leaf
}


# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# The new flops join the nearest chain of ungated clk_core flops: they are
# ordered by place and put between a chain flop and its successor, whose
# scan input then takes the last new flop. Scan enable comes from the
# nearest net of its tree with room.
set scan_en_token [list port scan_en]
foreach flop $eco_flops {
    join_boundary [$flop findITerm SCE] $scan_en_token
}
join_clusters

set ungated [dict create]
foreach net $clock_leaves { dict set ungated [$net getName] 1 }

# A chain flop whose successor is on an ungated leaf too, and neither is a
# synchronizer stage, which must load only its next stage
proc chain_successor {inst} {
    if {[string match *sync* [$inst getName]]} { return NULL }
    set net [[$inst findITerm Q] getNet]
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] ne "SCD"} continue
        set next [$iterm getInst]
        if {[string match *sync* [$next getName]]} { return NULL }
        if {![dict exists $::ungated [[[$next findITerm CLK] getNet] getName]]} { return NULL }
        return $iterm
    }
    return NULL
}

set groups [dict create]
foreach flop $eco_flops {
    dict lappend groups [lindex [split [$flop getName] .] 0] $flop
}
dict for {unit flops} $groups {
    set order [lsort -integer -index 1 [lmap flop $flops {list $flop {*}[center $flop]}]]
    set order [lmap entry $order {lindex $entry 0}]
    set first [lindex $order 0]
    set best NULL
    set best_distance 1e18
    foreach net $clock_leaves {
        if {$net in $added_leaves} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[is_output $iterm] || $inst in $eco_flops} continue
            if {[chain_successor $inst] eq "NULL"} continue
            set gap [distance [center $inst] [center $first]]
            if {$gap < $best_distance} {
                set best $inst
                set best_distance $gap
            }
        }
    }
    if {$best eq "NULL"} { error "eco: no chain flop for $unit" }
    set successor [chain_successor $best]
    set previous [[$best findITerm Q] getNet]
    foreach flop $order {
        [$flop findITerm SCD] connect $previous
        touch $previous
        set previous [[$flop findITerm Q] getNet]
    }
    $successor disconnect
    $successor connect $previous
    touch $previous
    puts "eco: [llength $order] flops of $unit put into a chain after [$best getName]"
}

# Buffers added on clock leaves and full trees
set unplaced [lmap inst $new_insts {expr {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED" ? $inst : [continue]}}]
if {[llength $unplaced]} { place_in_fill $unplaced $place }

# ----------------------------------------------------------------------------
# Checks of the edit
# ----------------------------------------------------------------------------

foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL" && [is_input $iterm]} {
            error "eco: input [$inst getName]/[$mterm getName] is left open"
        }
    }
}
set over 0
foreach net [dict values $touched] {
    if {[loads $net] > $fanout_limit} {
        puts "eco: [$net getName] drives [loads $net] loads"
        incr over
    }
}
if {$over} { error "eco: $over nets over the fanout limit of $fanout_limit" }

global_connect

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Wires of every net whose pins changed are taken away and routed again
foreach net [dict values $new_nets] { touch $net }
foreach inst $added_leaves { touch [output_net $inst] }
set rerouted 0
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr rerouted
}
puts "eco: $rerouted nets to route"
write_db $eco_dir/eco_edit.odb

global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

set route_layers [list -bottom_routing_layer $signal_bottom -top_routing_layer $signal_top]
detailed_route -output_drc $reports/eco_route_drc.rpt {*}$route_layers -verbose 1

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------

# Extraction is nominal, and capacitance is scaled by 1.12 for the slow
# corner and 0.88 for the fast one, as in the release's reports
proc read_extracted {path} {
    extract_parasitics -ext_model_file $::rcx_rules
    write_spef $path.spef
    set source [open $path.spef]
    set nominal [read $source]
    close $source
    foreach {corner scale} {slow 1.12 fast 0.88} {
        set sink [open ${path}_$corner.spef w]
        puts -nonewline $sink [regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF"]
        close $sink
        read_spef -corner func_$corner  ${path}_$corner.spef
        read_spef -corner shift_$corner ${path}_$corner.spef
    }
}

read_extracted $eco_dir/eco_routed
write_slack_summary $reports/eco_routed_summary.rpt $scenes
puts [exec cat $reports/eco_routed_summary.rpt]

# Only new cells may change. A new cell that repair makes larger, and each
# buffer that it adds, takes the nearest fill site and its nets are routed
# again.
set new_names [dict create]
foreach inst $new_insts { dict set new_names [$inst getName] [[$inst getMaster] getName] }
foreach inst [$block getInsts] {
    if {![dict exists $new_names [$inst getName]]} { $inst setDoNotTouch 1 }
}

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.10
repair_timing -hold -hold_margin 0.05

set replaced {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst isDoNotTouch]} continue
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    if {[dict exists $new_names $name] && [dict get $new_names $name] eq [[$inst getMaster] getName]} continue
    lappend replaced $inst
    if {![dict exists $new_names $name]} { lappend new_insts $inst }
    dict set place $inst [center $inst]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} { touch [$iterm getNet] }
    }
}
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
puts "eco: repair changed or added [llength $replaced] new cells"

if {[llength $replaced]} {
    place_in_fill $replaced $place
    foreach net [dict values $touched] {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    set rerouted [dict size $touched]
    global_connect
    global_route -end_incremental -congestion_report_file $reports/eco_repair_congestion.rpt
    detailed_route -output_drc $reports/eco_repair_drc.rpt {*}$route_layers -verbose 1
} else {
    global_route -end_incremental
}

# ----------------------------------------------------------------------------
# Antennas, fill and supplies
# ----------------------------------------------------------------------------

set antenna_count [check_antennas -report_file $reports/eco_antenna.rpt]
puts "eco: $antenna_count antenna violations after routing"

filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
set drc_count [pnr_finish_route]

# ----------------------------------------------------------------------------
# Counts against the start
# ----------------------------------------------------------------------------

set added   {}
set resized {}
set moved   {}
set fill_added 0
set fill_resized 0
set present [dict create]
foreach inst [$block getInsts] {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    dict set present $name 1
    if {![dict exists $start_places $name]} {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} { incr fill_added } else { lappend added $name }
        continue
    }
    lassign [dict get $start_places $name] start_master x y
    if {$start_master ne $master} {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} { incr fill_resized } else { lappend resized $name }
    }
    if {[list $x $y] ne [$inst getLocation]} { lappend moved $name }
}
set removed_cells {}
set fill_removed 0
dict for {name entry} $start_places {
    if {[dict exists $present $name]} continue
    if {[regexp {^sg13g2_(fill|decap)_} [lindex $entry 0]]} { incr fill_removed } else { lappend removed_cells $name }
}

set counts [open $reports/eco_counts.rpt w]
puts $counts [format "%-28s %d" "cells added"          [llength $added]]
puts $counts [format "%-28s %d" "cells removed"        [llength $removed_cells]]
puts $counts [format "%-28s %d" "cells resized"        [llength $resized]]
puts $counts [format "%-28s %d" "cells moved"          [llength $moved]]
puts $counts [format "%-28s %d" "fill cells added"     $fill_added]
puts $counts [format "%-28s %d" "fill cells removed"   $fill_removed]
puts $counts [format "%-28s %d" "fill cells shortened" $fill_resized]
puts $counts [format "%-28s %d" "nets rerouted"        $rerouted]
puts $counts [format "%-28s %d" "antenna violations"   $antenna_count]
puts $counts [format "%-28s %s" "markers and loops left" $drc_count]
foreach name $removed_cells { puts $counts "removed $name" }
foreach name $moved         { puts $counts "moved $name" }
foreach name $resized       { puts $counts "resized $name" }
close $counts
puts [exec cat $reports/eco_counts.rpt]

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------

write_db  $eco_dir/6_final.odb
write_def $eco_dir/6_final.def
write_verilog $eco_dir/6_final.v
write_sdc $eco_dir/6_final.sdc

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

read_extracted $eco_dir/6_final

# The route's rule report and summary under the names that the route
# marker check reads
set last_drc [expr {[llength $replaced] ? "eco_repair_drc.rpt" : "eco_route_drc.rpt"}]
file copy -force $reports/$last_drc $reports/route_drc.rpt
write_slack_summary $reports/route_summary.rpt $scenes
set summary [open $reports/route_summary.rpt a]
puts $summary ""
puts $summary [format "%-22s %d" "antenna violations" $antenna_count]
puts $summary [format "%-22s %s" "markers and loops left" $drc_count]
close $summary
puts [exec cat $reports/route_summary.rpt]
report_clock_skew           >  $reports/eco_clocks.rpt
report_clock_skew -hold     >> $reports/eco_clocks.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 \
    >  $reports/eco_timing.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 3 \
    >> $reports/eco_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/eco_timing.rpt
