# ============================================================================
# eco.tcl : last repairs on the routed layout, routed again in place
# ============================================================================

set stage_input $::env(FLOW_BUILD)/5_2_route.odb
set clock_tree_built 1
source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/report.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
lassign $route_signal_layers signal_low signal_high

# ---------------------------------------------------------------- extracted wires
foreach corner {slow fast} {
    read_spef -corner $corner $build/5_2_route.spef
}

# ---------------------------------------------------------------- repair
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [$inst getMaster]
}

global_route -start_incremental
repair_design
read_mode func
repair_timing -setup -setup_margin $eco_setup_margin
read_mode $::env(FLOW_MODE)
repair_timing -hold -hold_margin $eco_hold_margin

# ---------------------------------------------------------------- hold by mode
# The flow's own constraints leave scan_en free, which moves the arrival at
# the gated clocks, so each sign-off mode's hold is repaired once more under
# its own constraints. The repair gives up on a few pins hung on an adder's
# sum output, and each of those gets a buffer of its own in front, unless its
# setup slack at SS can't pay for one.
set hold_buffer  BUFx2_ASAP7_75t_R
set hold_added   0
foreach mode {func shift} {
    read_mode $mode
    repair_timing -hold -hold_margin $eco_hold_margin

    set hold_paths [find_timing_paths -path_delay min -scenes fast -group_path_count 500 \
        -endpoint_path_count 1 -slack_max $eco_hold_floor]
    foreach path $hold_paths {
        set pin [get_property $path endpoint]
        set setup [find_timing_paths -path_delay max -scenes slow -to $pin]
        if {[llength $setup] && [get_property [lindex $setup 0] slack] < $eco_hold_setup_room} {
            puts "eco: $mode hold at [get_full_name $pin] left, setup slack [get_property [lindex $setup 0] slack]"
            continue
        }
        insert_buffer -buffer_cell $hold_buffer -load_pins $pin -buffer_name hold_eco -net_name hold_eco
        incr hold_added
    }
    puts "eco: $mode, [llength $hold_paths] hold slacks under the floor after the repair"
}
puts "eco: $hold_added hold buffers in front of data pins"

# The hold buffers can lengthen a path that setup repair left short of its
# margin, so setup is repaired once more.
read_mode func
repair_timing -setup -setup_margin $eco_setup_margin
read_mode $::env(FLOW_MODE)

# Cells that the repair left alone are locked while the new and resized ones
# are legalized, so that their wires stay as routed.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] &&
        [dict get $masters $name] eq [$inst getMaster]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
set moved {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "LOCKED"} {
        lappend moved $inst
    }
}
puts "eco: [row_orientation $moved] cells back to row orientation"
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement
global_route -end_incremental

# ---------------------------------------------------------------- route again
detailed_route \
    -bottom_routing_layer $signal_low \
    -top_routing_layer    $signal_high \
    -output_drc           $build/reports/5_3_eco_drc.rpt \
    -verbose 1
set violations [detailed_route_num_drvs]
check_antennas

save_stage 5_3_eco

# ---------------------------------------------------------------- reports
extract_parasitics -ext_model_file $::env(KIT_RCX)
write_spef $build/5_3_eco.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build/5_3_eco.spef
}
report_stage eco
puts "eco: [expr {[llength [$block getInsts]] - [dict size $masters]}] cells added, $violations router violations"
