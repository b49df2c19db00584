# ============================================================================
# handoff_sdc.tcl  --  stand-alone SDC of one mode for hand-off
# ============================================================================

source flow/settings.tcl

set mode    $::env(HANDOFF_MODE)
set sdc     constraints/azdec_$mode.sdc
set views   $::env(VIEW_SOURCE_DIR)/views
set corners [dict create slow_1p08V_125C $slow_libs typ_1p20V_25C $typical_libs fast_1p32V_m40C $fast_libs]

dict for {corner libs} $corners {
    foreach lib $libs { read_liberty $lib }
}
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_db $::env(VIEW_SOURCE_DIR)/6_final.odb

# ----------------------------------------------------------------------------
# Clock arrival at every corner
# ----------------------------------------------------------------------------

# The working SDC is read once to load the mode and the helper. The
# reference pins are taken afterwards, once every corner has its
# parasitics, so that one pin serves all three corners.
set ::clock_tree_built 1
read_sdc -mode $mode $sdc
dict for {corner libs} $corners {
    define_scene ${mode}_$corner -mode $mode -liberty $libs
}
dict for {corner libs} $corners {
    read_spef -corner ${mode}_$corner $views/azdec_$corner.spef
}

proc reference_words {clock} {
    set words {}
    foreach {option value} [at_mean_arrival $clock] {
        if {$option eq "-reference_pin"} {
            set value "\[get_pins {[get_full_name $value]}\]"
        }
        lappend words $option $value
    }
    return [join $words " "]
}

# ----------------------------------------------------------------------------
# Text
# ----------------------------------------------------------------------------

# Commands are taken from the working SDC in order, with comments and
# blank lines as they stand. Variables and expressions become plain
# numbers and object lists.
proc number {value} {
    if {![string is double -strict $value]} { error "not a number: $value" }
    set text [format %.4f $value]
    regsub {0+$} $text {} text
    regsub {\.$} $text {} text
    return $text
}

proc expand {text} {
    upvar #0 values values
    set pattern {\[expr \{([^\}]*)\}\]|\{\*\}\$(\w+)|\$(\w+)}
    set result ""
    set start 0
    while {[regexp -indices -start $start $pattern $text whole expression spread plain]} {
        append result [string range $text $start [expr {[lindex $whole 0] - 1}]]
        if {[lindex $expression 0] >= 0} {
            set body [string range $text {*}$expression]
            append result [number [expr [expand $body]]]
        } else {
            set range [expr {[lindex $spread 0] >= 0 ? $spread : $plain}]
            set name [string range $text {*}$range]
            if {![dict exists $values $name]} { error "no value for \$$name in: $text" }
            append result [dict get $values $name]
        }
        set start [expr {[lindex $whole 1] + 1}]
    }
    append result [string range $text $start end]
    return $result
}

set values {}
set output {}
set command ""
source flow/sdc_text.tcl
set lines [sdc_lines $sdc]

# The working file's banner gives way to the hand-off banner
if {![regexp {^# (\S+)\s+--\s+(.*\S)} [lindex $lines 1] -> name description]} {
    error "no banner in $sdc"
}
set rule "# [string repeat = 76]"
lappend output $rule "# $name  --  $description, hand-off copy" $rule \
    "# Written by flow/handoff_sdc.tcl from $sdc" \
    "# and the routed database (6_final.odb). Port budgets count from the" \
    "# clock arrival at the reference pin, the register nearest the mean" \
    "# arrival at the slow, typical and fast corners."
set lines [lrange $lines 3 end]

foreach line $lines {
    if {$command eq ""} {
        if {[string trim $line] eq "" || [regexp {^\s*#} $line]} {
            lappend output $line
            continue
        }
        set command $line
    } else {
        append command \n $line
    }
    if {![info complete $command]} continue

    regexp {^\s*(\S+)} $command -> first
    switch -regexp -- $first {
        {^set$} {
            if {![regexp {^\s*set\s+(\w+)\s+(.*\S)\s*$} $command -> variable value]} {
                error "unread set command: $command"
            }
            if {[regexp {^\[at_mean_arrival\s+(\w+)\]$} $value -> clock]} {
                dict set values $variable [reference_words $clock]
            } elseif {[regexp {^\[(get_|all_)} $value]} {
                dict set values $variable [regsub -all {\s+} [expand $value] " "]
            } else {
                dict set values $variable [number [expr [expand $value]]]
            }
        }
        {^source$} {
            if {![string match "*/sdc.tcl" [lindex $command end]]} { error "unknown source: $command" }
        }
        {^if$} {
            if {![regexp {^\s*if\s+\{[^\n]*clock_tree_built[^\n]*\}\s+\{\s*(.*\S)\s*\}\s*$} $command -> body]} {
                error "unread if command: $command"
            }
            foreach part [split $body \n] { lappend output [expand [string trim $part]] }
        }
        {^(proc|foreach|for|while|switch|eval|uplevel)$} {
            error "no hand-off form for: $command"
        }
        default {
            set expanded [expand $command]
            if {$expanded ne $command} { regsub -all { {2,}} $expanded " " expanded }
            lappend output $expanded
        }
    }
    set command ""
}
if {$command ne ""} { error "unfinished command at the end of $sdc" }

# Lines of dropped commands leave no double gaps
set text [regsub -all {\n{3,}} [join $output \n] "\n\n"]
set target $views/azdec_$mode.sdc
set sink [open $target w]
puts $sink $text
close $sink
puts "handoff_sdc: wrote $target"
