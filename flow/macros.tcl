# ============================================================================
# macros.tcl : SRAM blocks west and east of the logic
# ============================================================================

set stage_input $::env(FLOW_BUILD)/2_1_floorplan.odb
source $::env(FLOW_SCRIPTS)/load.tcl
source $build/floorplan.tcl

set block [ord::get_db_block]
lassign $floorplan_core core_left core_bottom core_right core_top

# ---------------------------------------------------------------- macros by owner
# Every bank is found by its owner and bank number, u_refwin.u_bank3.u_macro
# and the like, whatever generate scopes lie between.
set expected {u_refwin 9 u_interbuf 6 u_neighbor 2 u_weight 2}
set banks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp {^(u_[a-z]+)\..*u_bank\D*(\d+)\D*\.u_macro$} $name -> owner bank]} {
        error "macros: $name has no owner and bank number"
    }
    dict set banks $owner $bank $inst
}
dict for {owner count} $expected {
    if {![dict exists $banks $owner] || [dict size [dict get $banks $owner]] != $count} {
        error "macros: $owner should hold $count macros"
    }
}

proc bank {owner number} {
    return [dict get $::banks $owner $number]
}

# ---------------------------------------------------------------- grid
# Macros sit on the placement grid, and their origin on a multiple of 2.16 um
# puts every M4 pin on a track (rows 0.27 um, M4 pitch 0.048 um).
set site_width 0.054
set macro_step 2.16
# Widths and heights are rounded up to whole sites and steps, so that
# neighbours never overlap.
set macro_width [expr {ceil([[[bank u_refwin 0] getMaster] getWidth] / 1000.0 / $site_width) * $site_width}]
set tall [expr {ceil([[[bank u_refwin 0] getMaster] getHeight] / 1000.0 / $macro_step) * $macro_step}]
set short [expr {ceil([[[bank u_neighbor 0] getMaster] getHeight] / 1000.0 / $macro_step) * $macro_step}]

proc on_sites {x} {
    return [expr {$::core_left + round(($x - $::core_left) / $::site_width) * $::site_width}]
}

proc on_step {y} {
    return [expr {floor($y / $::macro_step) * $::macro_step}]
}

# Back-to-back macros stand four sites apart, because their M4 obstructions
# at the shared edge otherwise break the M4 spacing rule.
set macro_gap [expr {4 * $site_width}]
set column_height [expr {2 * $tall}]
set column_bottom [on_step [expr {($core_bottom + $core_top - $column_height) / 2.0}]]

proc put {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list [on_sites $x] $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

# ---------------------------------------------------------------- west block
# Inter-prediction buffer: three columns of two. Column A faces column B across
# a pin channel, and column C turns its pins to the logic.
set column_a [expr {$core_left + $macro_edge_channel}]
set column_b [expr {$column_a + $macro_width + $macro_pin_channel}]
set column_c [expr {$column_b + $macro_width + $macro_gap}]

put [bank u_interbuf 0] $column_a $column_bottom                       MY
put [bank u_interbuf 1] $column_a [expr {$column_bottom + $tall}]      MY
put [bank u_interbuf 2] $column_b $column_bottom                       R0
put [bank u_interbuf 3] $column_b [expr {$column_bottom + $tall}]      R0
put [bank u_interbuf 4] $column_c $column_bottom                       MY
put [bank u_interbuf 5] $column_c [expr {$column_bottom + $tall}]      MY

# ---------------------------------------------------------------- east block
# Window banks, neighbor lines and weight masks: five and a half columns. The
# first turns its pins to the logic, the next four face each other in pairs
# across two pin channels, and the half column of weight masks faces the edge
# channel at the east.
set column_6 [expr {$core_right - $macro_edge_channel - $macro_width}]
set column_5 [expr {$column_6 - $macro_width - $macro_gap}]
set column_4 [expr {$column_5 - $macro_pin_channel - $macro_width}]
set column_3 [expr {$column_4 - $macro_width - $macro_gap}]
set column_2 [expr {$column_3 - $macro_pin_channel - $macro_width}]
set column_1 [expr {$column_2 - $macro_width - $macro_gap}]

put [bank u_refwin 0]   $column_1 $column_bottom                               R0
put [bank u_refwin 1]   $column_1 [expr {$column_bottom + $tall}]              R0
put [bank u_refwin 2]   $column_2 $column_bottom                               MY
put [bank u_refwin 3]   $column_2 [expr {$column_bottom + $tall}]              MY
put [bank u_refwin 4]   $column_3 $column_bottom                               R0
put [bank u_refwin 5]   $column_3 [expr {$column_bottom + $tall}]              R0
put [bank u_refwin 6]   $column_4 $column_bottom                               MY
put [bank u_refwin 7]   $column_4 [expr {$column_bottom + $tall}]              MY
put [bank u_neighbor 0] $column_5 $column_bottom                               R0
put [bank u_neighbor 1] $column_5 [expr {$column_bottom + $short}]             R0
put [bank u_refwin 8]   $column_5 [expr {$column_bottom + 2 * $short}]         R0
put [bank u_weight 0]   $column_6 $column_bottom                               MY
put [bank u_weight 1]   $column_6 [expr {$column_bottom + $short}]             MY

# ---------------------------------------------------------------- halos
set halo [microns $macro_halo]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setHalo $halo $halo $halo $halo
        puts "macros: [$inst getName] [$inst getOrient] [lmap v [$inst getLocation] {expr {$v / 1000.0}}]"
    }
}

# ---------------------------------------------------------------- keep-out
source $::env(FLOW_SCRIPTS)/keepout.tcl

save_stage 2_2_macros
