# ============================================================================
# global_place.tcl : global placement with the intra shifter's spine
# ============================================================================

set stage_input $::env(FLOW_BUILD)/3_1_slices.odb
source $::env(FLOW_SCRIPTS)/load.tcl

lassign $route_signal_layers signal_low signal_high
lassign $route_clock_layers clock_low clock_high
set_routing_layers -signal $signal_low-$signal_high -clock $clock_low-$clock_high

# ---------------------------------------------------------------- spine
# The registers whose names match a pattern, and the cells in the fan-in of
# their data pins back to the registers before them.
proc register_fanin {pattern} {
    set block [ord::get_db_block]
    set members {}
    set work {}
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
            lappend members $inst
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend work [$iterm getNet]
                }
            }
        }
    }
    set seen [dict create]
    while {[llength $work]} {
        set work [lassign $work net]
        if {[$net getSigType] ne "SIGNAL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {![$iterm isOutputSignal] || [$master isSequential] || [$master getType] ne "CORE"} {
                continue
            }
            lappend members $inst
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend work [$input getNet]
                }
            }
        }
    }
    return [lsort -unique $members]
}

# The plan puts the intra reference shifter in a vertical spine beside the
# window block. Left free, its 8,700 cells (a 129-entry window, an eight-level
# shifter and the write selects) went into the strip north of the lane bands,
# where the first global route overflowed, and its segment reached the intra
# columns down past the keep-out's east edge (R18). A region holds them to the
# spine during global placement, which keeps every other cell out of it.
set block [ord::get_db_block]
set spine_east [[$block getDieArea] xMax]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && [$box xMin] > [[$block getDieArea] xMax] / 2} {
        set spine_east [expr {min($spine_east, [$box xMin] - [microns $macro_halo])}]
    }
}
set spine [odb::dbRegion_create $block spine]
$spine setRegionType INCLUSIVE
odb::dbBox_create $spine [expr {$spine_east - [microns $place_spine_width]}] [microns $place_spine_bottom] \
    $spine_east [microns $place_spine_top]
set spine_group [odb::dbGroup_create $spine spine]
set spine_cells [register_fanin $place_spine_pattern]
foreach inst $spine_cells {
    $spine_group addInst $inst
}
puts [format "place: %d cells of %s in the spine, x %.2f to %.2f um" [llength $spine_cells] \
    $place_spine_pattern [expr {($spine_east - [microns $place_spine_width]) / 1000.0}] [expr {$spine_east / 1000.0}]]

# ---------------------------------------------------------------- global placement
# Placement and setup repair time the functional mode. With scan_en free, its
# path to every scan flip-flop misses 680 ps by about 100 ps, though it only
# switches in shift at 5 ns, and the repair then gave up on the real paths.
read_mode func
global_placement -timing_driven -routability_driven \
    -density $place_density -random_seed $place_seed

# The spine box also holds the east columns of the intra slices and the blend
# slices of six bands, fixed registers whose own logic, repair and hold
# buffers and clock leaf buffers the region kept out: they stood in a strip at
# its west edge, and the first global route overflowed on M2 across that edge
# (R20). With the shifter placed, the region is dropped, so that repair,
# legalization and the clock tree may use the free sites among those registers.
foreach inst [$spine_group getInsts] {
    $spine_group removeInst $inst
}
odb::dbGroup_destroy $spine_group
odb::dbRegion_destroy $spine
puts "place: spine region dropped after global placement"

save_stage 3_2_global_place
