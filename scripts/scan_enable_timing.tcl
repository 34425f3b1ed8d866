# ============================================================================
# scan_enable_timing.tcl : scan_en delays and slacks in mode shift
# ============================================================================

# Reads the final database with a sign-off SPEF of one corner (SCAN_CORNER
# slow or fast, SCAN_SPEF) and prints the delay from the scan_en pin to the
# scan enables of the flip-flops and the test enables of the clock gates,
# and the worst slack of those paths, in mode shift.
source $::env(FLOW_SETTINGS)
set_thread_count $design_threads
set corner $::env(SCAN_CORNER)
set libraries [dict get [list slow $::env(KIT_SLOW_LIBS) fast $::env(KIT_FAST_LIBS)] $corner]
foreach library $libraries {
    read_liberty $library
}
read_db $::env(SCAN_DATABASE)

set clock_tree_built 1
set ::env(SIGNOFF_MODE) shift
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SCAN_SPEF)

proc finite {values} {
    set kept [lsearch -all -inline -not -regexp $values {INF}]
    if {![llength $kept]} {
        error "scan_enable_timing: no finite value among [llength $values]"
    }
    return $kept
}

# ---------------------------------------------------------------- port
set port [get_ports scan_en]
set port_late [tcl::mathfunc::max {*}[finite [list [get_property $port arrival_max_rise] [get_property $port arrival_max_fall]]]]
set port_early [tcl::mathfunc::min {*}[finite [list [get_property $port arrival_min_rise] [get_property $port arrival_min_fall]]]]

# ---------------------------------------------------------------- enables
# The latest delay takes the late arrivals and the earliest the early ones,
# each less the port's own arrival. Spare flip-flops have their enable tied.
foreach {kind pattern} {flip-flops SDF* clock-gates ICG*} {
    set cells {}
    foreach cell [get_cells -filter "ref_name =~ $pattern"] {
        if {![string match $spare_prefix* [get_full_name $cell]]} {
            lappend cells $cell
        }
    }
    set pins [get_pins -of_objects $cells -filter "lib_pin_name == SE"]
    set late {}
    set early {}
    set setup {}
    set hold {}
    foreach pin $pins {
        set pin_late [finite [list [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]]]
        set pin_early [finite [list [get_property $pin arrival_min_rise] [get_property $pin arrival_min_fall]]]
        if {[llength $pin_late] < 2 || [llength $pin_early] < 2} {
            error "scan_enable_timing: [get_full_name $pin] is not reached by scan_en"
        }
        lappend late [tcl::mathfunc::max {*}$pin_late]
        lappend early [tcl::mathfunc::min {*}$pin_early]
        lappend setup [get_property $pin slack_max]
        lappend hold [get_property $pin slack_min]
    }
    puts [format "scan_enable %s %s: %d enables, delay latest %.1f earliest %.1f ps, setup %.1f hold %.1f ps" \
        $corner $kind [llength $pins] [expr {[tcl::mathfunc::max {*}$late] - $port_late}] \
        [expr {[tcl::mathfunc::min {*}$early] - $port_early}] \
        [tcl::mathfunc::min {*}[finite $setup]] [tcl::mathfunc::min {*}[finite $hold]]]
}
