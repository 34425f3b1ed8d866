# ============================================================================
# floorplan.tcl : outline, rows, tracks and scan flip-flops
# ============================================================================

set stage_input $::env(FLOW_NETLIST)
source $::env(FLOW_SCRIPTS)/load.tcl
source $build/floorplan.tcl

# ---------------------------------------------------------------- outline
initialize_floorplan \
    -die_area  $floorplan_die \
    -core_area $floorplan_core \
    -site      $kit_site
source $::env(KIT_TRACKS)

# ---------------------------------------------------------------- scan flip-flops
source $::env(FLOW_SCRIPTS)/scan.tcl

report_design_area
save_stage 2_1_floorplan
