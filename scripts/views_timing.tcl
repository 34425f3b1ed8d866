# ============================================================================
# views_timing.tcl : the hand-off views timed alone, one corner, one mode
# ============================================================================

# Only the views and the kit's cells are read, as an integrator gets them:
# no layout database and none of the flow's constraints. Each mode is timed
# in a session of its own: read after func in one session, shift kept func's
# case analysis on scan_en and the input delays set below.
source $::env(FLOW_SETTINGS)
set views $::env(FLOW_BUILD)/views
set corner $::env(VIEW_CORNER)
set kind $::env(VIEW_KIND)
set mode $::env(VIEW_MODE)
if {$mode ni {func shift}} {
    error "views_timing: VIEW_MODE is $mode, not func or shift"
}
set_thread_count 4

# ---------------------------------------------------------------- views
foreach lib [dict get [list ss $::env(KIT_SLOW_LIBS) ff $::env(KIT_FAST_LIBS)] $corner] {
    read_liberty $lib
}
if {$kind eq "netlist"} {
    foreach lef $::env(KIT_LEFS) {
        read_lef $lef
    }
    read_verilog $views/$design_top.v
    link_design $design_top
    read_spef $views/${design_top}_$corner.spef
} elseif {$kind eq "model"} {
    read_liberty $views/${design_top}_$corner.lib
    read_lef $::env(KIT_TECH_LEF)
    read_lef $views/$design_top.lef

    # The wrapper takes the ports of the hand-off netlist.
    set file [open $views/$design_top.v]
    set declarations {}
    while {[gets $file line] >= 0 && ![regexp {^\s*wire\s} $line]} {
        if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s*)?(\w+)\s*;} $line -> direction range name]} {
            lappend declarations [list $direction $range $name]
        }
    }
    close $file
    set names [lmap declaration $declarations { lindex $declaration 2 }]
    set wrapper $::env(FLOW_BUILD)/${design_top}_wrapper.v
    set file [open $wrapper w]
    puts $file "module ${design_top}_wrapper ([join $names {, }]);"
    foreach declaration $declarations {
        lassign $declaration direction range name
        puts $file "  $direction $range$name;"
    }
    puts $file "  $design_top u_block ([join [lmap name $names { format ".%s(%s)" $name $name }] {, }]);"
    puts $file "endmodule"
    close $file
    read_verilog $wrapper
    link_design ${design_top}_wrapper
} else {
    error "views_timing: VIEW_KIND is $kind, not netlist or model"
}

# ---------------------------------------------------------------- one bit of each interface
set inputs  {desc_data[0] refw_data[0] recon_data[0] pred_ready scan_in[0] rst_n}
set outputs {desc_ready refw_ready recon_ready pred_data[0] scan_out[0]}

proc worst {values side} {
    set values [lsearch -all -inline -not -exact $values INF]
    set values [lsearch -all -inline -not -exact $values -INF]
    if {![llength $values]} {
        return NA
    }
    return [format %.1f [tcl::mathfunc::$side {*}$values]]
}

set report [open $::env(VIEW_REPORT) w]
puts $report "kind\tcorner\tmode\tfigure\tport\tps"
proc figure {mode name port value} {
    puts $::report [join [list $::kind $::corner $mode $name $port $value] \t]
}

set gpm_blender_mode $mode
set gpm_blender_corner $corner
read_sdc $views/$design_top.sdc

# ------------------------------------------------------------ whole block
figure $mode setup_slack - [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
figure $mode hold_slack - [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
with_output_to_variable text { check_setup -unconstrained_endpoints -no_clock }
figure $mode constraint_warnings - [llength [regexp -all -inline -line {^Warning.*$} $text]]

# A driver without a load has no wire, so only loaded ones count.
if {$kind eq "netlist"} {
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    set count 0
    foreach name [regexp -all -inline -line {^ \S+$} $text] {
        set net [get_nets -quiet -of_objects [get_pins [string trim $name]]]
        if {$net in {"" NULL}} {
            continue
        }
        if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
            incr count
        }
    }
    figure $mode unannotated_loads - $count
}

# ------------------------------------------------------------ ports
foreach port $outputs {
    set pin [get_ports $port]
    figure $mode output_late $port [worst [list [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]] max]
    figure $mode output_early $port [worst [list [get_property $pin arrival_min_rise] [get_property $pin arrival_min_fall]] min]
}

# Setup and hold at an input count from the clock edge at the clk port,
# so the input is given no delay, as the model's own checks assume.
set period [get_property [get_clocks clk] period]
foreach port $inputs {
    set_input_delay -clock clk 0 [get_ports $port]
    set pin [get_ports $port]
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    figure $mode input_setup $port [expr {$setup eq "INF" ? "NA" : [format %.1f [expr {$period - $setup}]]}]
    figure $mode input_hold $port [expr {$hold eq "INF" ? "NA" : [format %.1f [expr {-$hold}]]}]
}
close $report
