# ============================================================================
# taps.tcl : rows cut at macros and keep-out, well taps
# ============================================================================

set stage_input $::env(FLOW_BUILD)/2_3_pins.odb
source $::env(FLOW_SCRIPTS)/load.tcl

set block [ord::get_db_block]

# ---------------------------------------------------------------- keep-out rows
# No row may reach into the keep-out, so that neither cells nor rails lie
# there. The rows are cut before the taps, so the pieces get taps and end caps.
# A row that only touches the box is cut too, since its rail straddles the edge.
set keepouts [lmap blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    $blockage getBBox
}]
set rail [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / 2}]
set cut 0
foreach box $keepouts {
    foreach row [$block getRows] {
        set bounds [$row getBBox]
        if {[$bounds xMax] <= [$box xMin] || [$bounds xMin] >= [$box xMax] ||
            [$bounds yMax] + $rail <= [$box yMin] || [$bounds yMin] - $rail >= [$box yMax]} {
            continue
        }
        set site [$row getSite]
        set step [$site getWidth]
        set name [$row getName]
        set orient [$row getOrient]
        lassign [$row getOrigin] x y
        set last [expr {[$bounds xMax]}]
        odb::dbRow_destroy $row
        set left_sites [expr {([$box xMin] - $x) / $step}]
        if {$left_sites > 0} {
            odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL $left_sites $step
        }
        set right_start [expr {$x + int(ceil(double([$box xMax] - $x) / $step)) * $step}]
        set right_sites [expr {($last - $right_start) / $step}]
        if {$right_sites > 0} {
            odb::dbRow_create $block ${name}_east $site $right_start $y $orient HORIZONTAL $right_sites $step
        }
        incr cut
    }
}
puts "taps: $cut rows cut at the keep-out"

# ---------------------------------------------------------------- taps
tapcell \
    -tapcell_master $kit_tap_cell \
    -endcap_master  $kit_tap_cell \
    -distance       $tap_distance \
    -halo_width_x   $macro_halo \
    -halo_width_y   $macro_halo

save_stage 2_4_taps
