# ============================================================================
# check_clocks.tcl : clock insertion delay and skew at each corner
# ============================================================================

# Reads a layout database and its extracted parasitics, both named by make
# (CLOCK_DATABASE, CLOCK_PARASITICS), and prints for each corner the clock
# arrival at the registers and at the SRAM clock pins. The figures are a
# record of the tree, not a verdict on sign-off's clock checks.
set stage_input $::env(CLOCK_DATABASE)
set clock_tree_built 1
set ::env(FLOW_MODE) func
source $::env(FLOW_SCRIPTS)/load.tcl
set_propagated_clock [all_clocks]

set parasitics $::env(CLOCK_PARASITICS)
if {![file exists $parasitics]} {
    error "check_clocks: no parasitics at $parasitics"
}
foreach corner {slow fast} {
    read_spef -corner $corner $parasitics
}

# ---------------------------------------------------------------- clock pins
set blocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set blocks [[$inst getMaster] getName] 1
    }
}
set registers {}
set macros {}
foreach pin [all_registers -clock clk -clock_pins] {
    if {[dict exists $blocks [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend macros $pin
    } else {
        lappend registers $pin
    }
}
if {![llength $registers]} {
    error "check_clocks: no register is clocked by clk"
}

# Arrival of the rising edge at a pin, midway between early and late.
proc arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "check_clocks: no rising clock arrival at [get_full_name $pin]"
    }
    return [list $early $late]
}

# ---------------------------------------------------------------- corners
set rows {}
foreach corner {slow fast} {
    set earliest ""
    set latest ""
    set total 0.0
    foreach pin $registers {
        lassign [arrival $pin $corner] early late
        set earliest [expr {$earliest eq "" ? $early : min($earliest, $early)}]
        set latest [expr {$latest eq "" ? $late : max($latest, $late)}]
        set total [expr {$total + ($early + $late) / 2.0}]
    }
    set mean [expr {$total / [llength $registers]}]

    # SRAMs against the registers' mean
    set offsets {}
    foreach pin $macros {
        lassign [arrival $pin $corner] early late
        lappend offsets [expr {($early + $late) / 2.0 - $mean}]
    }
    set sram_min [expr {[llength $offsets] ? [tcl::mathfunc::min {*}$offsets] : 0.0}]
    set sram_max [expr {[llength $offsets] ? [tcl::mathfunc::max {*}$offsets] : 0.0}]

    lappend rows [format "%-6s %9d %8.1f %8.1f %8.1f %8.1f %5d %8.1f %8.1f" $corner [llength $registers] \
        $earliest $mean $latest [expr {$latest - $earliest}] [llength $macros] $sram_min $sram_max]

    report_clock_latency -scenes $corner > $build/reports/clock_latency_$corner.txt
    report_clock_skew -setup -scenes $corner > $build/reports/clock_skew_setup_$corner.txt
    report_clock_skew -hold -scenes $corner > $build/reports/clock_skew_hold_$corner.txt
}
puts [format "%-6s %9s %8s %8s %8s %8s %5s %8s %8s" corner registers earliest mean latest skew srams sram_min sram_max]
puts [join $rows "\n"]
puts "check_clocks: times in ps, skew is the latest late arrival less the earliest early one, derates included, SRAMs against the registers' mean"
