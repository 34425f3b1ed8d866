# ============================================================================
# route.tcl : detailed routing and extraction
# ============================================================================

set stage_input $::env(FLOW_BUILD)/5_1_grt.odb
set clock_tree_built 1
source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/report.tcl
set_propagated_clock [all_clocks]

lassign $route_signal_layers signal_low signal_high

# ---------------------------------------------------------------- detailed route
detailed_route \
    -bottom_routing_layer $signal_low \
    -top_routing_layer    $signal_high \
    -output_drc           $build/reports/5_2_route_drc.rpt \
    -verbose 1
set violations [detailed_route_num_drvs]
check_antennas

save_stage 5_2_route

# ---------------------------------------------------------------- reports
extract_parasitics -ext_model_file $::env(KIT_RCX)
write_spef $build/5_2_route.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build/5_2_route.spef
}
report_stage route
puts "route: $violations router violations"
