# ============================================================================
# grid.tcl : power grid, rails to the M8 and M9 mesh
# ============================================================================

set stage_input $::env(FLOW_BUILD)/2_4_taps.odb
source $::env(FLOW_SCRIPTS)/load.tcl

set block [ord::get_db_block]

# ---------------------------------------------------------------- pitch
# The straps are sized for 2% of 0.63 V (12.6 mV) on each net at SS, with
# 60 mW of logic over the 29,000 um2 between the macros and 4 mW per 256x128
# macro (4.5 uA/um2 over its 16.72 x 84 um). Estimated drop at the settings:
#   M1/M2 rails in parallel, 28 ohm/um, 1.8 uA/um, 5.4 um apart      0.2 mV
#   M5 straps 0.12 um, 3.9 ohm/um, 24 uA/um over a macro, 14.4 apart 2.4 mV
#   M8 straps 1.6 um, 0.25 ohm/um, 32 uA/um, 16 um between M9 straps 0.3 mV
#   vias M2 to M5 and M5 to M8 at each crossing                      0.7 mV
# That is 3.6 mV, under a third of the budget, which leaves room for the
# level above.
# At 5.4 um every macro has three M5 straps of each net over its M4 pins; at
# 10.8 um some have one, which alone would drop 7.6 mV.

# The pin channel between two columns of window banks draws about 5 uA/um2,
# and its rows reach only one M5 strap of each net, which then carries 40
# uA/um. The M8 straps stand 7.2 um apart for it: at 14.4 um that M5 strap
# dropped 5.5 mV between two M8 crossings, and the channel read 13.1 mV.
# About half of what remains lies in the rails from that strap to the
# channel's west edge, which a finer M8 pitch does not reach.

# ---------------------------------------------------------------- supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- core grid
lassign $grid_rail_layers rail_low rail_high
lassign $grid_mesh_layers mesh_low mesh_high
lassign $grid_mesh_pitch mesh_low_pitch mesh_high_pitch

define_pdn_grid -name core -voltage_domains CORE -pins $mesh_high
add_pdn_stripe -grid core -layer $rail_low  -width 0.018 -followpins
add_pdn_stripe -grid core -layer $rail_high -width 0.018 -followpins
add_pdn_stripe -grid core -layer $grid_strap_layer -width $grid_strap_width \
    -spacing $grid_strap_spacing -pitch $grid_strap_pitch -offset 1.0
add_pdn_stripe -grid core -layer $mesh_low -width $grid_mesh_width \
    -spacing $grid_mesh_spacing -pitch $mesh_low_pitch -offset 2.0
add_pdn_stripe -grid core -layer $mesh_high -width $grid_mesh_width \
    -spacing $grid_mesh_spacing -pitch $mesh_high_pitch -offset 2.0

# Vias above M5 are spread to the kit's cut spacing, which the generator's
# default arrays break. The stack from M5 to M8 is held to eight rows, because
# a stack across the whole M8 strap leaves M6 pads taller than the 0.64 um
# that M6 allows and V7 cuts with no M7 enclosure at the array's ends. Eight
# rows give 0.60 um pads and a quarter less resistance than six.
# The rail vias up to M5 are centred on M4 tracks. Centred on the rails,
# where the generator puts them, their M4 pads fell between two tracks and
# took both, so that each M5 strap cut the M4 capacity across it by a sixth
# instead of a twelfth.
add_pdn_connect -grid core -layers [list $rail_low $rail_high]
add_pdn_connect -grid core -layers [list $rail_high $grid_strap_layer] -ongrid M4
add_pdn_connect -grid core -layers [list $grid_strap_layer $mesh_low] -cut_pitch {0.078 0.078} \
    -max_rows 8
add_pdn_connect -grid core -layers [list $mesh_low $mesh_high] -cut_pitch {0.114 0.114}

# ---------------------------------------------------------------- macros
# The M5 straps of the core grid cross the macros and drop onto their M4
# supply pins.
define_pdn_grid -name macros -macro -cells {fakeram_.*} -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers [list M4 $grid_strap_layer]

pdngen

# ---------------------------------------------------------------- stacks outside the pin channels
# A stack from M5 to M8 takes nine or ten M6 tracks, and with one on every
# M8 strap each M5 strap cut a sixth of M6, the only horizontal layer over
# the macros. Only the pin channels need an M8 crossing every 7.2 um, so
# elsewhere the stacks on every other M8 strap are taken out, which leaves
# one every 14.4 um.
set macros [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set inst
}]
set channels {}
foreach left $macros {
    foreach right $macros {
        set a [$left getBBox]
        set b [$right getBBox]
        set gap [expr {([$b xMin] - [$a xMax]) / 1000.0}]
        set bottom [expr {max([$a yMin], [$b yMin])}]
        set top [expr {min([$a yMax], [$b yMax])}]
        if {abs($gap - $macro_pin_channel) < 1.0 && $top > $bottom} {
            lappend channels [list [$a xMax] $bottom [$b xMin] $top]
        }
    }
}

# A macro's pins lie along its west edge, or its east edge when it is
# mirrored (MY). The first M5 straps over it stand about 1.5 um inside that
# edge, and their stacks cut M6 in the gcell column that every route leaving
# the pin channel eastward or westward crosses: the first global route of the
# final netlist overflowed there on every placement draw tried (R18).
set pin_edges {}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
        lappend pin_edges [list [$box xMax] -1 [$box yMin] [$box yMax]]
    } else {
        lappend pin_edges [list [$box xMin] 1 [$box yMin] [$box yMax]]
    }
}
set edge_clear [microns $grid_edge_clear]

proc near_pin_edge {x y} {
    foreach edge $::pin_edges {
        lassign $edge position side bottom top
        set inside [expr {($x - $position) * $side}]
        if {$inside >= 0 && $inside <= $::edge_clear && $y >= $bottom && $y <= $top} {
            return 1
        }
    }
    return 0
}

proc in_channel {x y} {
    foreach box $::channels {
        lassign $box left bottom right top
        if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
            return 1
        }
    }
    return 0
}

set removed 0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set straps {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq $mesh_low} {
                lappend straps [list [$box yMin] [$box yMax]]
            }
        }
    }
    set straps [lsort -unique -integer -index 0 $straps]
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL" || [[$via getBottomLayer] getName] ni {M5 M6 M7}} {
                    continue
                }
            } elseif {[[$box getTechLayer] getName] ni {M6 M7}} {
                continue
            }
            set x [$box xCenter]
            set y [$box yCenter]
            set rank [lsearch -index 0 -integer -bisect $straps $y]
            if {($rank % 2 && ![in_channel $x $y]) || [near_pin_edge $x $y]} {
                odb::dbSBox_destroy $box
                incr removed
            }
        }
    }
}
puts "grid: [llength $channels] pin channels, $removed vias and pads of M5 to M8 stacks removed outside them and beside pin edges"

save_stage 2_5_grid
