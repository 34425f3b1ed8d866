# ============================================================================
# load.tcl : kit, design and constraints for a layout stage
# ============================================================================

# Each stage script sets stage_input (the netlist or an earlier database)
# before it sources this file. Paths come from flow/flow.mk.
source $::env(FLOW_SETTINGS)
set build $::env(FLOW_BUILD)
set_thread_count $design_threads

# ---------------------------------------------------------------- kit
define_corners slow fast
foreach lib $::env(KIT_SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(KIT_FAST_LIBS) {
    read_liberty -corner fast $lib
}

# ---------------------------------------------------------------- design
if {[file extension $stage_input] eq ".odb"} {
    read_db $stage_input
} else {
    foreach lef $::env(KIT_LEFS) {
        read_lef $lef
    }
    read_verilog $stage_input
    link_design $design_top
}

# ---------------------------------------------------------------- constraints
set ::env(SIGNOFF_MODE) $::env(FLOW_MODE)
read_sdc $::env(FLOW_SDC)
source $::env(KIT_RC)
set_dont_use $kit_dont_use

# ---------------------------------------------------------------- procedures
proc microns {value} {
    return [ord::microns_to_dbu $value]
}

# Reads one mode's constraints, on the tree's clocks once it is built.
# Reading an SDC adds to what is loaded: the clock, the port delays and the
# derates of the new mode replace the old ones, but a case analysis that the
# new mode does not state would stay. So every port's case analysis is
# removed first, and scan_en is free again in every mode but func.
proc read_mode {mode} {
    set ::env(SIGNOFF_MODE) $mode
    unset_case_analysis [all_inputs]
    read_sdc $::env(FLOW_SDC)
    if {[info exists ::clock_tree_built]} {
        set_propagated_clock [all_clocks]
    }
}

proc save_stage {name} {
    write_db $::build/$name.odb
}

# Puts cells that legalization left mirrored about the vertical axis back to
# their row's orientation, and returns how many. One such cell gave a
# GATE.ACTIVE.S.4 marker at sign-off, which no cell in row orientation gives.
proc row_orientation {insts} {
    set count 0
    foreach inst $insts {
        set orient [$inst getOrient]
        if {$orient ne "R180" && $orient ne "MY"} {
            continue
        }
        set master [$inst getMaster]
        if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
            continue
        }
        $inst setLocationOrient [expr {$orient eq "R180" ? "MX" : "R0"}]
        incr count
    }
    return $count
}
