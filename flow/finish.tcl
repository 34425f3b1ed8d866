# ============================================================================
# finish.tcl : filler cells, final database and DEF
# ============================================================================

set stage_input $::env(FLOW_BUILD)/5_3_eco.odb
set clock_tree_built 1
source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/report.tcl
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- fill
# Plain fillers only: decaps added after routing can break spacing to the
# wires beside them.
set filler_cells [lmap flavor {L R SL} { list FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor }]
set filler_cells [concat {*}$filler_cells]
filler_placement $filler_cells
global_connect
check_placement

# ---------------------------------------------------------------- checks
detailed_route -check_only -output_drc $build/reports/6_final_drc.rpt
set violations [detailed_route_num_drvs]
check_antennas

save_stage 6_final
write_def $build/6_final.def

# ---------------------------------------------------------------- reports
extract_parasitics -ext_model_file $::env(KIT_RCX)
write_spef $build/6_final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build/6_final.spef
}
report_stage final
report_wire_length -summary
puts "final: $violations router violations"
