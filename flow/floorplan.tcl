# ============================================================================
# floorplan.tcl  --  outline, rows, tracks, macros and pins
# ============================================================================

source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib $slow_libs { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design azdec
read_sdc $func_sdc
read_sdc $lead_sdc

# ----------------------------------------------------------------------------
# Outline and rows
# ----------------------------------------------------------------------------

set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$margin_x + $core_width}]
set core_y1 [expr {$margin_y + $core_height}]

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# Routing tracks on the cells' grid. TopMetal2 gets none, because it
# belongs to the chip grid.
make_tracks Metal1    -x_offset 0.0  -x_pitch 0.48 -y_offset 0.0  -y_pitch 0.42
make_tracks Metal2    -x_offset 0.0  -x_pitch 0.48 -y_offset 0.0  -y_pitch 0.42
make_tracks Metal3    -x_offset 0.0  -x_pitch 0.48 -y_offset 0.0  -y_pitch 0.42
make_tracks Metal4    -x_offset 0.0  -x_pitch 0.48 -y_offset 0.0  -y_pitch 0.42
make_tracks Metal5    -x_offset 0.0  -x_pitch 0.48 -y_offset 0.0  -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

# ----------------------------------------------------------------------------
# Macro strips
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    if {![regexp {u_ram([0-9]+)\.u_macro$} [$inst getName] -> number]} {
        error "unexpected SRAM instance [$inst getName]"
    }
    dict set srams $number $inst
}
if {[dict size $srams] != 12} {
    error "found [dict size $srams] SRAMs of $sram_master, expected 12"
}

proc snap {value grid} { expr {round($value / $grid) * $grid} }

set strip_length [expr {3 * $macro_width + 2 * $macro_gap}]
set strip_x0     [snap [expr {$core_x0 + ($core_width - $strip_length) / 2}] $site_width]

set north_outer_y [expr {$core_y1 - $macro_height}]
set north_inner_y [expr {$north_outer_y - $channel - $macro_height}]
set south_outer_y $core_y0
set south_inner_y [expr {$south_outer_y + $macro_height + $channel}]

# Outer rows keep their pins at the channel side: the north row upright
# (pins facing south), the south row mirrored (pins facing north).
set macro_rows [list \
    $north_outer $north_outer_y R0 \
    $north_inner $north_inner_y MX \
    $south_outer $south_outer_y MX \
    $south_inner $south_inner_y R0]

foreach {numbers y orientation} $macro_rows {
    set x $strip_x0
    foreach number $numbers {
        set inst [dict get $srams $number]
        place_macro -macro_name [$inst getName] -location [list $x $y] \
            -orientation $orientation -exact
        $inst setPlacementStatus FIRM
        set x [expr {$x + $macro_width + $macro_gap}]
    }
}

# ----------------------------------------------------------------------------
# Halos
# ----------------------------------------------------------------------------

# Rows are cut around each macro, and a placement blockage over the halo
# keeps repair buffers out of it as well.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($macro_halo * $dbu)}]
foreach number [dict keys $srams] {
    set box [[dict get $srams $number] getBBox]
    set x0 [expr {max([$box xMin] - $halo, round($core_x0 * $dbu))}]
    set y0 [expr {max([$box yMin] - $halo, round($core_y0 * $dbu))}]
    set x1 [expr {min([$box xMax] + $halo, round($core_x1 * $dbu))}]
    set y1 [expr {min([$box yMax] + $halo, round($core_y1 * $dbu))}]
    odb::dbBlockage_create $block $x0 $y0 $x1 $y1
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Every pin keeps its place in release 1.0, so that a chip can take either
# grade. The places were written from release 1.0's routed layout.
source flow/pin_map.tcl

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------

write_db  $::env(FLOW_DIR)/1_floorplan.odb
write_def $::env(FLOW_DIR)/1_floorplan.def
