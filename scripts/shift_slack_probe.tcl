# ============================================================================
# shift_slack_probe.tcl : stage slack lines with scan_en arriving late
# ============================================================================

# Reads the routed layout after the eco stage and prints the slack lines of
# the route check, with scan_en given PROBE_DELAY ps of outside delay in mode
# shift instead of the constraints' 2,000. It is a bad input for the route
# check: the paths from scan_en must then fail it. PROBE_STACKED=1 reads the
# modes as the flow did before each mode's case analysis was removed on a
# switch, to show that those paths were then left out.
set stage_input $::env(FLOW_BUILD)/5_3_eco.odb
set clock_tree_built 1
source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/report.tcl
set_propagated_clock [all_clocks]

foreach corner {slow fast} {
    read_spef -corner $corner $build/5_3_eco.spef
}

# ---------------------------------------------------------------- bad input
set probe_delay $::env(PROBE_DELAY)
set probe_stacked [expr {[info exists ::env(PROBE_STACKED)] && $::env(PROBE_STACKED)}]

proc read_mode {mode} {
    set ::env(SIGNOFF_MODE) $mode
    if {!$::probe_stacked} {
        unset_case_analysis [all_inputs]
    }
    read_sdc $::env(FLOW_SDC)
    set_propagated_clock [all_clocks]
    if {$mode eq "shift"} {
        set_input_delay {*}[at_mean_arrival clk] -max $::probe_delay [get_ports scan_en]
    }
}

read_mode func
file mkdir $build/probe/reports
set build $build/probe
report_stage probe
