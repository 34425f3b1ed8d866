# ============================================================================
# timing_model.tcl : Liberty view of the block at one corner
# ============================================================================

# Each corner is written in a session of its own, with only that corner's
# libraries read, because a session with both gave the fast view the slow
# clock-to-output. The constraints are the hand-off ones of mode func at this
# corner, without set_driving_cell, which the model would otherwise count
# into every arc.
source $::env(FLOW_SETTINGS)
set build $::env(FLOW_BUILD)
set views $build/views
set_thread_count $design_threads

set corner $::env(VIEW_CORNER)
set libraries [dict get [list ss $::env(KIT_SLOW_LIBS) ff $::env(KIT_FAST_LIBS)] $corner]
foreach lib $libraries {
    read_liberty $lib
}
read_db $build/6_final.odb

set gpm_blender_mode func
set gpm_blender_corner $corner
read_sdc $::env(MODEL_SDC)
read_spef $views/${design_top}_$corner.spef

write_timing_model \
    -library_name ${design_top}_$corner \
    -cell_name    $design_top \
    $views/${design_top}_$corner.lib
