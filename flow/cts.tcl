# ============================================================================
# cts.tcl : clock tree, port budgets on the tree, repair
# ============================================================================

set stage_input $::env(FLOW_BUILD)/3_place.odb
source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/report.tcl

set block [ord::get_db_block]
lassign $route_signal_layers signal_low signal_high
lassign $route_clock_layers clock_low clock_high
set_routing_layers -signal $signal_low-$signal_high -clock $clock_low-$clock_high

# ---------------------------------------------------------------- macro clock pins
# The tree builder would give the SRAMs a tree of their own, clocked well
# ahead of the registers. Their clock pins leave the clock net for the build
# and join the register tree after it.
set clock_net [[$block findBTerm clk] getNet]
set macro_clocks {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend macro_clocks $iterm
    }
}
foreach iterm $macro_clocks {
    $iterm disconnect
}
puts "cts: [llength $macro_clocks] macro clock pins held off the tree"

# ---------------------------------------------------------------- tree
# The platform prices clock wires at 51 ohm/um, where the M5 that the tree
# mostly runs on has 19.
set cts_buffers  {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set cts_root     BUFx16f_ASAP7_75t_L
set cts_max_skew 30

# Leaf clusters are kept small, because each SRAM clock pin joins the
# nearest leaf after the build, and a full leaf then broke the 60 ps clock
# slew limit at the typical corner.
set cts_cluster_size     12
set cts_cluster_diameter 30

set_wire_rc -clock -layer M5
clock_tree_synthesis \
    -buf_list $cts_buffers \
    -root_buf $cts_root \
    -max_skew $cts_max_skew \
    -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter

# ---------------------------------------------------------------- macros on the register tree
# Each SRAM takes the leaf net of the ungated tree whose driver is nearest
# its clock pin, so that it is clocked with the registers beside it.
proc tree_nets {net} {
    set found [list $net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} $master]} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend found {*}[tree_nets [$output getNet]]
            }
        }
    }
    return $found
}

set leaves {}
foreach net [tree_nets $clock_net] {
    set registers 0
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[string match SDF* [[[$iterm getInst] getMaster] getName]]} {
            incr registers
        }
    }
    if {$registers && $driver ne ""} {
        set box [$driver getBBox]
        lappend leaves [list $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
if {![llength $leaves]} {
    error "cts: the clock tree has no leaf nets with registers"
}

foreach iterm $macro_clocks {
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set best ""
    set distance 0
    foreach leaf $leaves {
        lassign $leaf net leaf_x leaf_y
        set gap [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $gap < $distance} {
            set best $net
            set distance $gap
        }
    }
    $iterm connect $best
    puts [format "cts: %s on %s, %.1f um from its driver" [[$iterm getInst] getName] [$best getName] [expr {$distance / 1000.0}]]
}

detailed_placement

# ---------------------------------------------------------------- constraints on the tree
# Port budgets count from the mean arrival at the registers, which exists
# only now.
set clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ---------------------------------------------------------------- timing repair
# Both corners are loaded: setup binds at SS, hold at FF.
repair_design
repair_timing -setup -setup_margin $place_setup_margin
repair_timing -hold -hold_margin $place_hold_margin
detailed_placement
check_placement

save_stage 4_cts

# ---------------------------------------------------------------- reports
estimate_parasitics -placement
report_clock_skew > $build/reports/4_cts_skew.txt
report_stage cts
