# ============================================================================
# ir_estimate.tcl  --  static drop with the chip grid's feed points
# ============================================================================

source flow/settings.tcl

# Typical corner, as the workload's power
set supply     1.2
set volts      [dict create VDD $supply VSS 0.0]

# The TopMetal2 via array at a crossing covers the strap's width
set feed_size  $top_width

set work       [file dirname $::env(IR_OUT)]
set limit_pct  $::env(IR_LIMIT_PCT)

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib $typical_libs { read_liberty $lib }
read_db $::env(IR_ODB)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ----------------------------------------------------------------------------
# Layer resistances
# ----------------------------------------------------------------------------

# The flow's set_layer_rc stored its wire-estimate values in the database's
# layers (Metal1 ten times the kit's sheet resistance, vias a tenth). Take
# the kit's sheet and via resistances back from the technology LEF.
set lef [open $tech_lef]
set layer ""
set restored 0
while {[gets $lef line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        LAYER {
            if {[llength $words] == 2} { set layer [lindex $words 1] }
        }
        END {
            if {[lindex $words 1] eq $layer} { set layer "" }
        }
        RESISTANCE {
            if {$layer ne ""} {
                [$tech findLayer $layer] setResistance [lindex $words end-1]
                incr restored
            }
        }
    }
}
close $lef
if {$restored == 0} {
    error "$tech_lef: no layer resistance"
}
foreach layer [$tech getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
        puts [format "resistance: %-10s %8.4f" [$layer getName] [$layer getResistance]]
    }
}

# ----------------------------------------------------------------------------
# Instance power of the workload
# ----------------------------------------------------------------------------

set table [open $::env(IR_POWER)]
set header [split [gets $table] \t]
set name_column  [lsearch -exact $header instance]
set power_column [lsearch -exact $header total_w]
if {$name_column < 0 || $power_column < 0} {
    error "$::env(IR_POWER): no instance or total_w column"
}
set watts [dict create]
while {[gets $table line] >= 0} {
    set fields [split $line \t]
    dict set watts [lindex $fields $name_column] [lindex $fields $power_column]
}
close $table

# Cells that the power table leaves out (fill, taps) draw nothing, rather
# than the power the router would compute for them without activity.
set total 0.0
set matched 0
set unlisted 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set plain [string map {\\ {}} $name]
    if {[dict exists $watts $plain]} {
        set power [dict get $watts $plain]
        incr matched
    } else {
        set power 0.0
        incr unlisted
    }
    set_pdnsim_inst_power -inst $name -power $power
    set total [expr {$total + $power}]
}
if {$matched != [dict size $watts]} {
    error "[expr {[dict size $watts] - $matched}] instances of the power table are not in the layout"
}
puts [format "power: %.2f mW on %d instances, %d without power" [expr {$total * 1e3}] $matched $unlisted]

# ----------------------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------------------

set feeds [dict create VDD {} VSS {}]
set csv [open $::env(IR_SOURCES)]
gets $csv
while {[gets $csv line] >= 0} {
    lassign [split $line ,] net layer x y
    if {![dict exists $feeds $net]} continue
    dict lappend feeds $net [list $layer $x $y]
}
close $csv

# The solver takes a source that lies off the net and still gives a
# figure without a warning, so every feed is checked against the net's wires.
set dbu [$tech getDbUnitsPerMicron]
dict for {net points} $feeds {
    if {[llength $points] == 0} {
        error "$::env(IR_SOURCES): no feed point on $net"
    }
    set layers [lsort -unique [lmap point $points { lindex $point 0 }]]
    set boxes {}
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ni $layers} continue
            lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set missed 0
    foreach point $points {
        lassign $point layer x y
        set px [expr {round($x * $dbu)}]
        set py [expr {round($y * $dbu)}]
        set hit 0
        foreach box $boxes {
            lassign $box box_layer x0 y0 x1 y1
            if {$box_layer eq $layer && $px >= $x0 && $px <= $x1 && $py >= $y0 && $py <= $y1} {
                set hit 1
                break
            }
        }
        if {!$hit} { incr missed }
    }
    if {$missed} {
        error "$::env(IR_SOURCES): $missed of [llength $points] feed points on $net lie on no wire of $net"
    }
}

# ----------------------------------------------------------------------------
# Static drop
# ----------------------------------------------------------------------------

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

set rows [list [format "%-4s  %6s  %8s  %8s  %6s  %s" net feeds drop_mv drop_pct limit verdict]]
set failed 0
dict for {net points} $feeds {
    set vsrc $work/$net.vsrc
    set file [open $vsrc w]
    foreach point $points {
        lassign $point layer x y
        puts $file "$x,$y,$feed_size,[dict get $volts $net]"
    }
    close $file

    set voltages $work/$net.voltage.csv
    file delete -force $voltages
    analyze_power_grid -net $net -vsrc $vsrc -voltage_file $voltages

    # Worst drop over the pins of every instance on the net
    set file [open $voltages]
    gets $file
    set pins 0
    set worst 0.0
    while {[gets $file line] >= 0} {
        set voltage [lindex [split $line ,] 5]
        set drop [expr {abs($voltage - [dict get $volts $net])}]
        if {$drop > $worst} { set worst $drop }
        incr pins
    }
    close $file
    if {$pins == 0} {
        error "$voltages: no pin voltage on $net"
    }

    set pct [expr {100.0 * $worst / $supply}]
    set verdict [expr {$pct <= $limit_pct ? "pass" : "FAIL"}]
    if {$pct > $limit_pct} { incr failed }
    lappend rows [format "%-4s  %6d  %8.3f  %8.3f  %6s  %s" $net [llength $points] [expr {$worst * 1e3}] $pct $limit_pct $verdict]
}

set out [open $::env(IR_OUT) w]
puts $out [join $rows \n]
close $out
puts [join $rows \n]
if {$failed} { exit 1 }
