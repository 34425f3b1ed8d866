# ============================================================================
# global_route.tcl : global routes and repair on them
# ============================================================================

set stage_input $::env(FLOW_BUILD)/4_cts.odb
set clock_tree_built 1
source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/report.tcl
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- layers
# Signals stay on M2 to M7, with M1 for pin access only, and M8 and M9 are
# left to the power mesh.
lassign $route_signal_layers signal_low signal_high
lassign $route_clock_layers clock_low clock_high
set_routing_layers -signal $signal_low-$signal_high -clock $clock_low-$clock_high

# M2 and M3 carry the pin access of every cell, so they are held back further
# than the layers above.
set_global_routing_layer_adjustment M2 0.40
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4-$signal_high 0.15

# ---------------------------------------------------------------- global route
global_route \
    -congestion_iterations 50 \
    -congestion_report_file $build/reports/5_1_congestion.rpt \
    -verbose

# ---------------------------------------------------------------- overflow map
# Every gcell edge over its capacity after the first route, by layer, for the
# congestion picture. The stored usage counts blockages and the adjustments.
set block [ord::get_db_block]
set gcells [$block getGCellGrid]
set edges_x [concat [$gcells getGridX] [[$block getDieArea] xMax]]
set edges_y [concat [$gcells getGridY] [[$block getDieArea] yMax]]
set lowest [[[ord::get_db_tech] findLayer $signal_low] getRoutingLevel]
set highest [[[ord::get_db_tech] findLayer $signal_high] getRoutingLevel]
set map [open $build/reports/5_1_overflow.tsv w]
puts $map "layer\tleft_um\tbottom_um\tright_um\ttop_um\tcapacity\tusage"
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getRoutingLevel] < $lowest || [$layer getRoutingLevel] > $highest} {
        continue
    }
    for {set x 0} {$x < [llength $edges_x] - 1} {incr x} {
        for {set y 0} {$y < [llength $edges_y] - 1} {incr y} {
            set capacity [$gcells getCapacity $layer $x $y]
            set usage [$gcells getUsage $layer $x $y]
            if {$usage > $capacity} {
                puts $map [format "%s\t%.3f\t%.3f\t%.3f\t%.3f\t%d\t%d" [$layer getName] \
                    [expr {[lindex $edges_x $x] / 1000.0}] [expr {[lindex $edges_y $y] / 1000.0}] \
                    [expr {[lindex $edges_x $x+1] / 1000.0}] [expr {[lindex $edges_y $y+1] / 1000.0}] \
                    [expr {int($capacity)}] [expr {int($usage)}]]
            }
        }
    }
}
close $map

# ---------------------------------------------------------------- repair on the routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
read_mode func
repair_timing -setup -setup_margin $place_setup_margin
read_mode $::env(FLOW_MODE)
repair_timing -hold -hold_margin $place_hold_margin
detailed_placement
puts "grt: [row_orientation [[ord::get_db_block] getInsts]] cells back to row orientation"
global_route -end_incremental
check_placement

# ---------------------------------------------------------------- antennas
# The kit's technology LEF states no antenna rules, so this finds nothing;
# the router keeps its own cure for any that a later kit brings.
check_antennas

save_stage 5_1_grt

# ---------------------------------------------------------------- reports
estimate_parasitics -global_routing
report_stage grt
