# ============================================================================
# keepout.tcl : the monitor's keep-out, free of cells and M1 to M5
# ============================================================================

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [expr {([$die xMax] - [$die xMin]) / 1000.0}]
set die_height [expr {([$die yMax] - [$die yMin]) / 1000.0}]

# The box is widened to whole sites and rows, so it is never smaller than
# the specified square.
set half [expr {$keepout_size / 2.0}]
set center_x [expr {$keepout_center_x * $die_width}]
set center_y [expr {$keepout_center_y * $die_height}]
lassign $floorplan_core origin_x origin_y
set keepout_left   [expr {$origin_x + floor(($center_x - $half - $origin_x) / 0.054) * 0.054}]
set keepout_right  [expr {$origin_x + ceil(($center_x + $half - $origin_x) / 0.054) * 0.054}]
set keepout_bottom [expr {$origin_y + floor(($center_y - $half - $origin_y) / 0.27) * 0.27}]
set keepout_top    [expr {$origin_y + ceil(($center_y + $half - $origin_y) / 0.27) * 0.27}]
set box [lmap value [list $keepout_left $keepout_bottom $keepout_right $keepout_top] { microns $value }]

# ---------------------------------------------------------------- cells
odb::dbBlockage_create $block {*}$box

# ---------------------------------------------------------------- wires
set tech [[ord::get_db] getTech]
foreach name $keepout_layers {
    odb::dbObstruction_create $block [$tech findLayer $name] {*}$box
}

puts [format "keepout: %.3f %.3f %.3f %.3f" $keepout_left $keepout_bottom $keepout_right $keepout_top]
