# ============================================================================
# overflow_map.tcl : gcell edges over capacity in the saved global routes
# ============================================================================

# The global-route stage writes the map of its first route. The database it
# saves holds the routes after the repair's incremental update, and this
# script writes their map in the same form, from that database alone.
source $::env(FLOW_SETTINGS)
set build $::env(FLOW_BUILD)
read_db $build/5_1_grt.odb

set block [ord::get_db_block]
set gcells [$block getGCellGrid]
if {$gcells eq "NULL"} {
    error "overflow_map: $build/5_1_grt.odb holds no gcell grid"
}
set edges_x [concat [$gcells getGridX] [[$block getDieArea] xMax]]
set edges_y [concat [$gcells getGridY] [[$block getDieArea] yMax]]
lassign $route_signal_layers signal_low signal_high
set lowest [[[ord::get_db_tech] findLayer $signal_low] getRoutingLevel]
set highest [[[ord::get_db_tech] findLayer $signal_high] getRoutingLevel]
set out $build/reports/5_1_overflow_repaired.tsv
set map [open $out w]
puts $map "layer\tleft_um\tbottom_um\tright_um\ttop_um\tcapacity\tusage"
set edges 0
set tracks 0
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getRoutingLevel] < $lowest || [$layer getRoutingLevel] > $highest} {
        continue
    }
    for {set x 0} {$x < [llength $edges_x] - 1} {incr x} {
        for {set y 0} {$y < [llength $edges_y] - 1} {incr y} {
            set capacity [expr {int([$gcells getCapacity $layer $x $y])}]
            set usage [expr {int([$gcells getUsage $layer $x $y])}]
            if {$usage > $capacity} {
                puts $map [format "%s\t%.3f\t%.3f\t%.3f\t%.3f\t%d\t%d" [$layer getName] \
                    [expr {[lindex $edges_x $x] / 1000.0}] [expr {[lindex $edges_y $y] / 1000.0}] \
                    [expr {[lindex $edges_x $x+1] / 1000.0}] [expr {[lindex $edges_y $y+1] / 1000.0}] \
                    $capacity $usage]
                incr edges
                incr tracks [expr {$usage - $capacity}]
            }
        }
    }
}
close $map
puts "overflow_map: $edges gcell edges, $tracks tracks over capacity in the saved routes, $out"
