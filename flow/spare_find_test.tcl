# ============================================================================
# spare_find_test.tcl  --  spare search on the routed layout
# ============================================================================

source flow/settings.tcl
source flow/spare_find.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_db $::env(FLOW_DIR)/6_final.odb

set block  [ord::get_db_block]
set failed 0
proc expect {passed text} {
    puts "[expr {$passed ? {PASS} : {FAIL}}]: spare search: $text"
    if {!$passed} { incr ::failed }
}

# Each master of the mix is found free near the middle of the core, and
# once taken, the next search finds another one
set core [$block getCoreArea]
set dbu  [$block getDbUnitsPerMicron]
set x    [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set y    [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
foreach {master count} $spare_mix {
    set first [nearest_spare $block $master $x $y]
    expect [expr {$first ne "NULL"}] "a free $master near $x $y"
    if {$first eq "NULL"} continue

    # Take it: an input leaves its tie (the flop's D, a gate's first
    # input) or the diode's pin joins a net
    take_spare $first
    set taken [odb::dbNet_create $block spare_find_test_[$first getName]]
    foreach iterm [$first getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
        if {$master eq $spare_flop && [$mterm getName] ne "D"} continue
        $iterm connect $taken
        break
    }
    set second [nearest_spare $block $master $x $y]
    expect [expr {$second ne "NULL" && $second ne $first}] \
        "after [$first getName] is taken, the next $master is [expr {$second eq {NULL} ? {none} : [$second getName]}]"
}

# No spare of a master outside the mix
expect [expr {[nearest_spare $block sg13g2_nand4_1 $x $y] eq "NULL"}] "no spare of sg13g2_nand4_1"

puts "spare search: $failed failed"
if {$failed} { exit 1 }
