# ============================================================================
# spare_find.tcl  --  nearest free spare cell of a master
# ============================================================================

# A spare is free while it is wired as it was made: a gate with every input
# on a tie net of its cluster and no load, a flop with D on its tie net,
# a diode with its pin open. A metal-only change that takes a spare moves
# these pins onto its own nets, so the spare is no longer free.
proc spare_is_free {inst} {
    set master [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
        set net  [$iterm getNet]
        set pin  [$mterm getName]
        set tied [expr {$net ne "NULL" && [regexp {^spare_\d+_(low|high)(_\d+)?$} [$net getName]]}]
        if {$master eq "sg13g2_antennanp"} {
            if {$net ne "NULL"} { return 0 }
        } elseif {[string match sg13g2_sdfrbpq_* $master]} {
            if {$pin eq "D" && !$tied} { return 0 }
        } elseif {[$mterm getIoType] eq "INPUT"} {
            if {!$tied} { return 0 }
        } elseif {$net ne "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
            return 0
        }
    }
    return 1
}

# The free spare of MASTER nearest (Manhattan) to X Y in um, or NULL;
# the names in SKIP are passed over
proc nearest_spare {block master x y {skip {}}} {
    set dbu  [$block getDbUnitsPerMicron]
    set best "NULL"
    set best_distance ""
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $master} continue
        if {![spare_is_free $inst] || [$inst getName] in $skip} continue
        set box [$inst getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 / $dbu - $x) +
                            abs(([$box yMin] + [$box yMax]) / 2.0 / $dbu - $y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return $best
}

# A spare and its tie nets are dont_touch; a change that takes the spare
# lifts that first, or the database refuses to move its pins
proc take_spare {inst} {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [regexp {^spare_\d+_(low|high)(_\d+)?$} [$net getName]]} { $net setDoNotTouch 0 }
    }
}
