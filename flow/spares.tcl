# ============================================================================
# spares.tcl  --  spare-cell clusters for metal-only changes
# ============================================================================

# Sourced by scan.tcl once the rough placement stands, so that the zones
# see their units' cells and the spare flops join the chains stitched by
# location. Needs block, db, dbu and scan_en_net from scan.tcl.

# ----------------------------------------------------------------------------
# Regions from the macro rows and the core
# ----------------------------------------------------------------------------

set core  [$block getCoreArea]
set halo  [expr {round($macro_halo * $dbu)}]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $macro_boxes] != 12} { error "spares: [llength $macro_boxes] macros, 12 expected" }

set strip_x0 [tcl::mathfunc::min {*}[lmap box $macro_boxes {lindex $box 0}]]
set strip_x1 [tcl::mathfunc::max {*}[lmap box $macro_boxes {lindex $box 2}]]
set row_bottoms [lsort -integer -unique [lmap box $macro_boxes {lindex $box 1}]]
if {[llength $row_bottoms] != 4} { error "spares: [llength $row_bottoms] macro rows, 4 expected" }
set row_tops {}
foreach bottom $row_bottoms {
    foreach box $macro_boxes {
        if {[lindex $box 1] == $bottom} { lappend row_tops [lindex $box 3]; break }
    }
}
lassign $row_bottoms south_outer_y0 south_inner_y0 north_inner_y0 north_outer_y0
lassign $row_tops    south_outer_y1 south_inner_y1 north_inner_y1 north_outer_y1

# Placeable rectangle of each region: halos are left out
set regions [dict create \
    west          [list [$core xMin] [$core yMin] [expr {$strip_x0 - $halo}] [$core yMax]] \
    east          [list [expr {$strip_x1 + $halo}] [$core yMin] [$core xMax] [$core yMax]] \
    south_channel [list $strip_x0 [expr {$south_outer_y1 + $halo}] $strip_x1 [expr {$south_inner_y0 - $halo}]] \
    north_channel [list $strip_x0 [expr {$north_inner_y1 + $halo}] $strip_x1 [expr {$north_outer_y0 - $halo}]] \
    centre        [list $strip_x0 [expr {$south_inner_y1 + $halo}] $strip_x1 [expr {$north_inner_y0 - $halo}]]]

# ----------------------------------------------------------------------------
# Grid points
# ----------------------------------------------------------------------------

# Centres of equal cells of each region. In the south channel the span
# ends at the west edge of the tight east end, and the last cluster stands
# on that edge.
set tight [expr {round($spare_tight_length * $dbu)}]
set points {}
dict for {region counts} $spare_grid {
    lassign $counts columns rows
    lassign [dict get $regions $region] x0 y0 x1 y1
    if {$region eq "south_channel"} {
        set x1   [expr {$x1 - $tight}]
        set step [expr {($x1 - $x0) / ($columns - 0.5)}]
    } else {
        set step [expr {($x1 - $x0) / double($columns)}]
    }
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {round($x0 + ($column + 0.5) * $step)}]
            set y [expr {round($y0 + ($row + 0.5) * ($y1 - $y0) / double($rows))}]
            lappend points [list $region $x $y]
        }
    }
}

# ----------------------------------------------------------------------------
# Zones by u_regs and u_out
# ----------------------------------------------------------------------------

# Mean place of a unit's cells
proc unit_mean {block unit} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach inst [$block getInsts] {
        if {![string match "$unit.*" [$inst getName]]} continue
        set box [$inst getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
    }
    if {!$count} { error "spares: no placed cell of $unit" }
    list [expr {round($sum_x / double($count))}] [expr {round($sum_y / double($count))}]
}

proc in_region {regions x y} {
    dict for {region box} $regions {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return $region }
    }
    return ""
}

# Spare flops and gates of one cluster
set cluster_flops 0
set cluster_gates 0
foreach {master count} $spare_mix {
    if {$master eq $spare_flop} {
        incr cluster_flops $count
    } elseif {$master ne $spare_diode} {
        incr cluster_gates $count
    }
}
set zone_clusters [expr {max(int(ceil($spare_zone_flops / double($cluster_flops))),
                             int(ceil($spare_zone_gates / double($cluster_gates))))}]

# A zone is the square of the radius (Manhattan) around its unit's mean
# place. Extra clusters start at the mean and step outwards on a square
# spiral, skipping places outside the regions or near another cluster.
set radius [expr {round($spare_zone_radius * $dbu)}]
set step   [expr {round($spare_zone_step * $dbu)}]
foreach unit $spare_zone_units {
    lassign [unit_mean $block $unit] mean_x mean_y
    set have 0
    foreach point $points {
        if {abs([lindex $point 1] - $mean_x) + abs([lindex $point 2] - $mean_y) <= $radius} { incr have }
    }
    set base $have
    for {set ring 0} {$have < $zone_clusters && $ring * $step <= $radius} {incr ring} {
        set candidates [expr {$ring == 0 ? {{0 0}} : {}}]
        for {set offset -$ring} {$ring > 0 && $offset <= $ring} {incr offset} {
            lappend candidates [list $offset -$ring] [list $offset $ring]
            if {abs($offset) != $ring} { lappend candidates [list -$ring $offset] [list $ring $offset] }
        }
        foreach candidate $candidates {
            if {$have >= $zone_clusters} break
            set x [expr {$mean_x + [lindex $candidate 0] * $step}]
            set y [expr {$mean_y + [lindex $candidate 1] * $step}]
            if {abs($x - $mean_x) + abs($y - $mean_y) > $radius || [in_region $regions $x $y] eq ""} continue
            set crowded 0
            foreach point $points {
                if {abs([lindex $point 1] - $x) + abs([lindex $point 2] - $y) < 2 * $step} { set crowded 1; break }
            }
            if {$crowded} continue
            lappend points [list $unit $x $y]
            incr have
        }
    }
    if {$have < $zone_clusters} { error "spares: $unit zone holds $have clusters, $zone_clusters needed" }
    puts [format "spares: %s zone around %.1f %.1f um: %d grid clusters, %d added" $unit \
        [expr {$mean_x / double($dbu)}] [expr {$mean_y / double($dbu)}] $base [expr {$have - $base}]]
}

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------

# Rows by their lower edge, for the site grid and orientation
set rows_at {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set row_height_dbu [expr {round($row_height * $dbu)}]

# The row segment at height y that holds [x, x + width], or empty
proc row_at {rows_at x y width} {
    if {![dict exists $rows_at $y]} { return "" }
    foreach segment [dict get $rows_at $y] {
        lassign $segment x0 x1 orient site
        if {$x >= $x0 && $x + $width <= $x1} { return $segment }
    }
    return ""
}

# Cells of one cluster, widest first, then ties: the flops and ties are
# named by role so that checks can find the wiring
set cluster_masters {}
foreach {master count} $spare_mix {
    for {set index 0} {$index < $count} {incr index} { lappend cluster_masters $master }
}
set low_pins [expr {0}]
foreach master $cluster_masters {
    set mmaster [$db findMaster $master]
    if {$mmaster eq "NULL"} { error "spares: no master $master" }
    foreach mterm [$mmaster getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
        if {$master eq $spare_diode} continue
        if {$master eq $spare_flop && [$mterm getName] ne "D"} continue
        incr low_pins
    }
}
set tie_low_count [expr {int(ceil($low_pins / double($spare_tie_fanout)))}]
for {set index 0} {$index < $tie_low_count} {incr index} { lappend cluster_masters $spare_tie_low }
lappend cluster_masters $spare_tie_high
set widths [lmap master $cluster_masters {[$db findMaster $master] getWidth}]
set cluster_width [expr {int(ceil([tcl::mathop::+ {*}$widths] / double($spare_cluster_rows)))}]

# Lay a cluster out as a block of rows from its lower left corner; returns
# the place of each cell, or empty where a row segment is missing
proc cluster_places {rows_at masters db x y rows width row_height} {
    set places {}
    set row 0
    set used 0
    foreach master $masters {
        set cell_width [[$db findMaster $master] getWidth]
        if {$used + $cell_width > $width + 4000 && $row < $rows - 1} {
            incr row
            set used 0
        }
        set cell_y [expr {$y + $row * $row_height}]
        set segment [row_at $rows_at [expr {$x + $used}] $cell_y $cell_width]
        if {$segment eq ""} { return "" }
        lappend places [list [expr {$x + $used}] $cell_y [lindex $segment 2]]
        incr used $cell_width
    }
    return $places
}

# Snap a point to the nearest corner on the row and site grid whose block
# fits on row segments, searching outwards a row and a site at a time
proc snap_cluster {rows_at masters db x y rows width row_height core site} {
    set base_x [expr {[$core xMin] + round(($x - $width / 2 - [$core xMin]) / double($site)) * $site}]
    set base_y [expr {[$core yMin] + round(($y - $rows * $row_height / 2 - [$core yMin]) / double($row_height)) * $row_height}]
    for {set reach 0} {$reach < 200} {incr reach} {
        foreach dy [list 0 -$reach $reach] {
            foreach dx [list 0 [expr {-$reach * 4}] [expr {$reach * 4}]] {
                set places [cluster_places $rows_at $masters $db [expr {$base_x + $dx * $site}] \
                                [expr {$base_y + $dy * $row_height}] $rows $width $row_height]
                if {$places ne ""} { return $places }
            }
        }
    }
    error "spares: no room for a cluster at $x $y"
}

proc cell_net {block name} {
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
    return $net
}

set clk_core_net [[$block findBTerm clk_core] getNet]
set clk_reg_net  [[$block findBTerm clk_reg] getNet]
if {$clk_core_net eq "NULL" || $clk_reg_net eq "NULL"} { error "spares: a clock port has no net" }

# The clusters' two flops nearest the clk_reg logic go on clk_reg
set reg_flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni [dict values $scan_swaps]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL" && [$net getName] eq [$clk_reg_net getName]} { lappend reg_flops [center $inst] }
}
if {![llength $reg_flops]} { error "spares: no flop found on clk_reg" }
set reg_x [expr {round([tcl::mathop::+ {*}[lmap c $reg_flops {lindex $c 0}]] / double([llength $reg_flops]))}]
set reg_y [expr {round([tcl::mathop::+ {*}[lmap c $reg_flops {lindex $c 1}]] / double([llength $reg_flops]))}]
set reg_cluster -1
set best ""
set index 0
foreach point $points {
    set distance [expr {abs([lindex $point 1] - $reg_x) + abs([lindex $point 2] - $reg_y)}]
    if {$best eq "" || $distance < $best} { set best $distance; set reg_cluster $index }
    incr index
}

set spare_cells {}
set spare_flops {}
set index 0
foreach point $points {
    lassign $point region x y
    set places [snap_cluster $rows_at $cluster_masters $db $x $y $spare_cluster_rows $cluster_width $row_height_dbu $core \
                    [expr {round($site_width * $dbu)}]]
    set prefix [format "spare_%02d" $index]
    set insts {}
    set serial [dict create]
    foreach master $cluster_masters place $places {
        set role [regsub {^sg13g2_} $master {}]
        set count [expr {[dict exists $serial $role] ? [dict get $serial $role] : 0}]
        dict set serial $role [expr {$count + 1}]
        set inst [odb::dbInst_create $block [$db findMaster $master] "${prefix}_${role}_$count"]
        lassign $place cell_x cell_y orient
        $inst setOrient $orient
        $inst setLocation $cell_x $cell_y
        $inst setPlacementStatus FIRM
        lappend insts $inst
    }

    # Tie nets: low pins fill the tie-low cells in turn, at most the fanout
    # limit each; the reset pins share the tie-high cell
    set low_nets {}
    set high_net ""
    foreach inst $insts {
        set master [[$inst getMaster] getName]
        if {$master eq $spare_tie_low} {
            set net [cell_net $block "${prefix}_low_[llength $low_nets]"]
            [$inst findITerm L_LO] connect $net
            lappend low_nets $net
        } elseif {$master eq $spare_tie_high} {
            set high_net [cell_net $block "${prefix}_high"]
            [$inst findITerm L_HI] connect $high_net
        }
    }
    set low_index 0
    foreach inst $insts {
        set master [[$inst getMaster] getName]
        if {$master in [list $spare_tie_low $spare_tie_high $spare_diode]} continue
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
            set pin [$mterm getName]
            if {$master eq $spare_flop} {
                switch -- $pin {
                    D       { }
                    RESET_B { $iterm connect $high_net; continue }
                    CLK {
                        set clock [expr {$index == $reg_cluster ? "clk_reg" : "clk_core"}]
                        $iterm connect [set ${clock}_net]
                        lappend spare_flops $clock $inst
                        continue
                    }
                    SCE     { $iterm connect $scan_en_net; continue }
                    default { continue }
                }
            }
            $iterm connect [lindex $low_nets [expr {$low_index / $spare_tie_fanout}]]
            incr low_index
        }
    }
    if {$low_index != $low_pins} { error "spares: $prefix ties $low_index pins, $low_pins planned" }

    # Repair, resizing and buffering leave the gates, the ties and their
    # nets alone. The flops stay free, because the tree builder must take
    # their clock pins.
    foreach inst $insts {
        if {[[$inst getMaster] getName] ne $spare_flop} { $inst setDoNotTouch 1 }
    }
    foreach net [concat $low_nets [list $high_net]] { $net setDoNotTouch 1 }

    lappend spare_cells {*}$insts
    puts [format "spares: %s  %-13s at %8.2f %8.2f um, %d cells%s" $prefix $region \
        [expr {[lindex $places 0 0] / double($dbu)}] [expr {[lindex $places 0 1] / double($dbu)}] \
        [llength $insts] [expr {$index == $reg_cluster ? ", flops on clk_reg" : ""}]]
    incr index
}
puts "spares: $index clusters, [llength $spare_cells] cells"
