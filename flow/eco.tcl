# ============================================================================
# eco.tcl : last repairs on the routed layout, routed again in place
# ============================================================================

set stage_input $::env(FLOW_BUILD)/5_2_route.odb
set clock_tree_built 1
source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/report.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
lassign $route_signal_layers signal_low signal_high

# ---------------------------------------------------------------- extracted wires
foreach corner {slow fast} {
    read_spef -corner $corner $build/5_2_route.spef
}

# ---------------------------------------------------------------- repair
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [$inst getMaster]
}

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $place_setup_margin
repair_timing -hold -hold_margin $place_hold_margin

# Cells that the repair left alone are locked while the new and resized ones
# are legalized, so that their wires stay as routed.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] &&
        [dict get $masters $name] eq [$inst getMaster]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement
global_route -end_incremental

# ---------------------------------------------------------------- route again
detailed_route \
    -bottom_routing_layer $signal_low \
    -top_routing_layer    $signal_high \
    -output_drc           $build/reports/5_3_eco_drc.rpt \
    -verbose 1
set violations [detailed_route_num_drvs]
check_antennas

save_stage 5_3_eco

# ---------------------------------------------------------------- reports
extract_parasitics -ext_model_file $::env(KIT_RCX)
write_spef $build/5_3_eco.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build/5_3_eco.spef
}
report_stage eco
puts "eco: [expr {[llength [$block getInsts]] - [dict size $masters]}] cells added, $violations router violations"
