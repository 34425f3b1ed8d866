# ============================================================================
# pins.tcl : ports on their interface edges, in bit order
# ============================================================================

set stage_input $::env(FLOW_BUILD)/2_2_macros.odb
source $::env(FLOW_SCRIPTS)/load.tcl

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / 1000.0}]
set die_height [expr {[$die yMax] / 1000.0}]

# ---------------------------------------------------------------- logic region
# The logic lies between the inner edges of the two macro blocks.
set logic_left 0.0
set logic_right $die_width
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set middle [expr {([$box xMin] + [$box xMax]) / 2000.0}]
    if {$middle < $die_width / 2.0} {
        set logic_left [expr {max($logic_left, [$box xMax] / 1000.0)}]
    } else {
        set logic_right [expr {min($logic_right, [$box xMin] / 1000.0)}]
    }
}
set east_block $logic_right

# ---------------------------------------------------------------- ports in order
# Handshake first, then the data bits from bit 0 up.
proc ports {pattern} {
    set found {}
    foreach bterm [$::block getBTerms] {
        set name [$bterm getName]
        if {[string match $pattern $name] && [[$bterm getNet] getSigType] eq "SIGNAL"} {
            set bit -1
            regexp {\[(\d+)\]$} $name -> bit
            lappend found [list [string map {_valid 0 _ready 1} [regsub {\[\d+\]$} $name {}]] $bit $name]
        }
    }
    return [lmap entry [lsort -index 1 -integer [lsort -index 0 $found]] { lindex $entry 2 }]
}

proc track {layer value} {
    # nearest track of the layer across its direction
    set grid [$::block findTrackGrid [$::tech findLayer $layer]]
    if {[[$::tech findLayer $layer] getDirection] eq "HORIZONTAL"} {
        lassign [$grid getGridPatternY 0] origin count step
    } else {
        lassign [$grid getGridPatternX 0] origin count step
    }
    set dbu [expr {round($value * 1000)}]
    return [expr {($origin + round(double($dbu - $origin) / $step) * $step) / 1000.0}]
}

# Ports spread from a centre along an edge, alternating between the layers.
proc edge_pins {names edge center pitch layers} {
    set count [llength $names]
    set start [expr {$center - ($count - 1) * $pitch / 2.0}]
    set index 0
    foreach name $names {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        set along [track $layer [expr {$start + $index * $pitch}]]
        switch $edge {
            west  { set location [list 0.0 $along] }
            east  { set location [list $::die_width $along] }
            south { set location [list $along 0.0] }
            north { set location [list $along $::die_height] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr index
    }
    puts [format "pins: %-6s %3d ports from %.3f to %.3f on %s" $edge $count $start \
        [expr {$start + ($count - 1) * $pitch}] $layers]
}

# ---------------------------------------------------------------- descriptors, west
# The intake lies at the north-west of the logic.
edge_pins [ports desc_*] west [expr {0.70 * $die_height}] 0.512 [dict get $pins_west desc_]

# ---------------------------------------------------------------- reference window, north
# Over the west edge of the window block, where the write packing lies.
edge_pins [ports refw_*] north $east_block 0.384 [dict get $pins_north refw_]

# ---------------------------------------------------------------- return and prediction, east
edge_pins [ports recon_*] east [expr {0.66 * $die_height}] 0.512 [dict get $pins_east recon_]
edge_pins [ports pred_*] east [expr {0.34 * $die_height}] 0.512 [dict get $pins_east pred_]

# ---------------------------------------------------------------- clock, reset and scan, south
# The clock enters in the middle of the logic, with the scan inputs west of
# it and the outputs east.
set south [concat [ports scan_in*] [ports rst_n] [ports clk] [ports scan_en] [ports scan_out*]]
edge_pins $south south [expr {($logic_left + $logic_right) / 2.0}] 0.768 [dict get $pins_south clk]

# ---------------------------------------------------------------- every port placed
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] eq "SIGNAL" && ![llength [$bterm getBPins]]} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "pins: [llength $unplaced] ports have no place, such as [lrange $unplaced 0 4]"
}

save_stage 2_3_pins
