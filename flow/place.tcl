# ============================================================================
# place.tcl : scan stitch, repair and detailed placement
# ============================================================================

set stage_input $::env(FLOW_BUILD)/3_3_spares.odb
source $::env(FLOW_SCRIPTS)/load.tcl

lassign $route_signal_layers signal_low signal_high
lassign $route_clock_layers clock_low clock_high
set_routing_layers -signal $signal_low-$signal_high -clock $clock_low-$clock_high

set block [ord::get_db_block]

# Ports, design rules and setup repair take the functional mode, as global
# placement did, and hold the flow's own mode further down.
read_mode func

# ---------------------------------------------------------------- scan chains
source $::env(FLOW_SCRIPTS)/stitch.tcl
estimate_parasitics -placement

# ---------------------------------------------------------------- ports and design rules
buffer_ports
source $::env(FLOW_SCRIPTS)/scan_enable.tcl
repair_design
detailed_placement

# ---------------------------------------------------------------- timing repair
# Both corners are loaded: setup binds at SS, hold at FF. Hold is repaired
# under the flow's own mode, which takes in the scan paths.
estimate_parasitics -placement
repair_timing -setup -setup_margin $place_setup_margin
read_mode $::env(FLOW_MODE)
estimate_parasitics -placement
repair_timing -hold -hold_margin $place_hold_margin
detailed_placement
check_placement

save_stage 3_place
write_def $build/3_place.def

# ---------------------------------------------------------------- reports
# The flow's own mode leaves scan_en free, so functional timing is read
# again with the functional constraints.
read_mode func
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 > $build/reports/3_place_setup.txt
report_checks -path_delay min -group_path_count 5 > $build/reports/3_place_hold.txt
report_design_area

# threshold flavours, by the cells' names
set counts {L 0 R 0 SL 0}
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    incr cells
    set flavor [lindex [split [$master getName] _] end]
    if {[dict exists $counts $flavor]} {
        dict incr counts $flavor
    }
}
puts [format "place: %d cells, LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" $cells \
    [expr {100.0 * [dict get $counts L] / $cells}] [expr {100.0 * [dict get $counts R] / $cells}] \
    [expr {100.0 * [dict get $counts SL] / $cells}]]
puts [format "place: func setup WNS %.1f ps TNS %.1f ps at SS, hold WNS %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
