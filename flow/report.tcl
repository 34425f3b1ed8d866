# ============================================================================
# report.tcl : slack of a stage at both corners, by mode
# ============================================================================

# Sourced at the end of a stage, once its database is saved and its
# parasitics are set. Each mode's constraints are read in turn, so the
# stage's own mode is gone after this.
proc report_stage {stage} {
    global build
    foreach mode {func shift} {
        read_mode $mode
        report_checks -path_delay max -group_path_count 5 > $build/reports/${stage}_${mode}_setup.txt
        report_checks -path_delay min -group_path_count 5 > $build/reports/${stage}_${mode}_hold.txt
        foreach corner {slow fast} {
            set scene [sta::find_scene $corner]
            puts [format "%s: %-5s %-4s setup WNS %8.1f ps TNS %10.1f ps, hold WNS %7.1f ps TNS %8.1f ps" \
                $stage $mode $corner \
                [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
                [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
                [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
                [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
        }
    }
    report_design_area
}
