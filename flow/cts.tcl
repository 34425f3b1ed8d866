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
# Each SRAM gets a leaf buffer of its own, driven by the net that drives the
# leaf buffer nearest its clock pin, so that it is clocked with the registers
# beside it. Hung on a leaf net instead, two SRAMs and a full cluster broke
# the 60 ps clock slew limit at the typical corner.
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
    if {$registers && $driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
        set box [$driver getBBox]
        set parent [[$driver findITerm A] getNet]
        lappend leaves [list $parent [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
if {![llength $leaves]} {
    error "cts: the clock tree has no buffered leaf nets with registers"
}

set macro_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set core_box [$block getCoreArea]
set core_middle [expr {([$core_box xMin] + [$core_box xMax]) / 2}]
set buffer_offset [microns [expr {$macro_halo + 1.0}]]
set index 0
foreach iterm $macro_clocks {
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set best ""
    set distance 0
    foreach leaf $leaves {
        lassign $leaf parent leaf_x leaf_y
        set gap [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $gap < $distance} {
            set best $parent
            set distance $gap
        }
    }

    set name [[$iterm getInst] getName]
    set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_$index]
    set net [odb::dbNet_create $block clknet_macro_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    set buffer_x [expr {$x < $core_middle ? $x + $buffer_offset : $x - $buffer_offset}]
    $buffer setLocation $buffer_x $y
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s on clkbuf_macro_%d from %s, %.1f um from the nearest leaf buffer" \
        $name $index [$best getName] [expr {$distance / 1000.0}]]
    incr index
}
global_connect

detailed_placement

# ---------------------------------------------------------------- constraints on the tree
# Port budgets count from the mean arrival at the registers, which exists
# only now.
set clock_tree_built 1
read_mode func
estimate_parasitics -placement

# ---------------------------------------------------------------- timing repair
# Both corners are loaded: setup binds at SS, hold at FF. Setup is repaired in
# the functional mode and hold in the flow's own, as in placement.
repair_design
repair_timing -setup -setup_margin $place_setup_margin
read_mode $::env(FLOW_MODE)
estimate_parasitics -placement
repair_timing -hold -hold_margin $place_hold_margin
detailed_placement
puts "cts: [row_orientation [$block getInsts]] cells back to row orientation"
check_placement

save_stage 4_cts

# ---------------------------------------------------------------- reports
estimate_parasitics -placement
report_clock_skew > $build/reports/4_cts_skew.txt
report_stage cts
