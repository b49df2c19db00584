# ============================================================================
# dont_touch.tcl  --  list the instances that carry dont_touch
# ============================================================================

read_db $::env(DONT_TOUCH_ODB)

set names {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} { lappend names [$inst getName] }
}

set list [open $::env(DONT_TOUCH_LIST) w]
foreach name [lsort $names] { puts $list $name }
close $list
puts "dont_touch: [llength $names] instances listed in $::env(DONT_TOUCH_LIST)"
