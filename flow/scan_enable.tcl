# ============================================================================
# scan_enable.tcl : balanced buffer tree for scan_en
# ============================================================================

# Sourced by place.tcl after global placement, while the cells stand near
# their final places. The scan enables of the flip-flops and the test enables
# of the clock gates are cut into clusters by location, each cluster gets a
# buffer, and the buffers are clustered again, level by level, up to one
# buffer near the middle of the block. A buffer at the port drives that one,
# since from the port's south edge it drove the far branches through 250 um
# of wire, 470 ps at SS after placement.
set block [ord::get_db_block]
set port_net [[$block findBTerm scan_en] getNet]

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ---------------------------------------------------------------- placer's buffers
# The placer's timing-driven repair buffers the bare net while the cells
# still move, into a chain of 18 buffers and inverters in R21. Those cells
# are taken out, and every load goes back on the port's net. The repair may
# also take the kit's clock buffers and inverters (a CKINVDCx16 with placer
# seed 3), which count as buffers and inverters here.
set sinks {}
set other_loads {}
set removed {}
set work [list [list $port_net 0]]
while {[llength $work]} {
    set work [lassign $work entry]
    lassign $entry net inverted
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|HB|CKBUF|CKINV)} $master]} {
            lappend removed $inst
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend work [list $output [expr {$inverted ^ [regexp {^(CK)?INV} $master]}]]
            }
            continue
        }
        if {$inverted} {
            error "scan_enable: [$inst getName] takes scan_en inverted"
        }
        if {[[$iterm getMTerm] getName] eq "SE" && [regexp {^(SDF|ICG)} $master]} {
            lappend sinks [list {*}[centre $inst] $iterm]
        } else {
            lappend other_loads $iterm
        }
    }
}
if {![llength $sinks]} {
    error "scan_enable: no scan or test enable on scan_en"
}
foreach iterm [concat [lmap entry $sinks { lindex $entry 2 }] $other_loads] {
    $iterm disconnect
    $iterm connect $port_net
}
foreach inst $removed {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
        odb::dbNet_destroy $output
    }
}

# ---------------------------------------------------------------- clusters
# Recursive bisection across the longer side, with the cut placed so that
# every cluster ends with nearly the same count, at most size.
proc cluster {items size} {
    set count [llength $items]
    if {$count <= $size} {
        return [list $items]
    }
    set xs [lmap item $items { lindex $item 0 }]
    set ys [lmap item $items { lindex $item 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
    set groups [expr {($count + $size - 1) / $size}]
    set cut [expr {$count * ($groups / 2) / $groups}]
    return [concat [cluster [lrange $sorted 0 $cut-1] $size] [cluster [lrange $sorted $cut end] $size]]
}

# ---------------------------------------------------------------- obstacles
# Macros with their halo and the placement blockages, on which no buffer
# may stand
set obstacles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set halo [microns $macro_halo]
        lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc blocked {x y} {
    foreach box $::obstacles {
        lassign $box left bottom right top
        if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
            return 1
        }
    }
    return 0
}

# Each cluster's buffer stands at the cluster's centre, or on the member
# nearest the centre where that lies on an obstacle. Returns the buffers'
# inputs.
proc drive {groups master prefix} {
    set block [ord::get_db_block]
    set inputs {}
    set index 0
    foreach group $groups {
        set x [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 0 }]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / [llength $group]}]
        if {[blocked $x $y]} {
            set best [lindex $group 0]
            foreach item $group {
                if {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y) <
                    abs([lindex $best 0] - $x) + abs([lindex $best 1] - $y)} {
                    set best $item
                }
            }
            lassign $best x y
        }

        # A net never takes its buffer's name, which the netlist and the
        # parasitics would then give twice, so sign-off left the nets without
        # parasitics.
        set name ${prefix}_$index
        set buffer [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block ${name}_net]
        [$buffer findITerm Y] connect $net
        foreach item $group {
            set load [lindex $item 2]
            $load disconnect
            $load connect $net
        }
        $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $buffer setPlacementStatus PLACED
        lappend inputs [list $x $y [$buffer findITerm A]]
        incr index
    }
    return $inputs
}

proc buffer_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "scan_enable: no cell $name"
    }
    return $master
}

# ---------------------------------------------------------------- levels
set level 0
set items [drive [cluster $sinks $scan_enable_leaf_size] [buffer_master $scan_enable_leaf_buffer] scan_enable_0]
set widths [llength $items]
while {[llength $items] > 1} {
    incr level
    set items [drive [cluster $items $scan_enable_branch_size] [buffer_master $scan_enable_branch_buffer] \
        scan_enable_$level]
    set widths [linsert $widths 0 [llength $items]]
}

# ---------------------------------------------------------------- port buffer
set pin [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
set root_master [buffer_master $scan_enable_root_buffer]
set root [odb::dbInst_create $block $root_master scan_enable_root]
set root_net [odb::dbNet_create $block scan_enable_root_net]
[$root findITerm A] connect $port_net
[$root findITerm Y] connect $root_net
[lindex $items 0 2] connect $root_net
foreach load $other_loads {
    $load disconnect
    $load connect $root_net
}
set core [$block getCoreArea]
set root_x [expr {max([$core xMin], min([$core xMax] - [$root_master getWidth], ([$pin xMin] + [$pin xMax]) / 2))}]
set root_y [expr {max([$core yMin], min([$core yMax] - [$root_master getHeight], ([$pin yMin] + [$pin yMax]) / 2))}]
$root setLocation $root_x $root_y
$root setPlacementStatus PLACED
global_connect

# ---------------------------------------------------------------- kept from repair
# No functional path passes through the tree, so repair would size its
# buffers down and string them into a chain, as the placer's own repair did
# on the bare net. Its nets and buffers are kept as built.
set tree_buffers 0
foreach inst [$block getInsts] {
    if {[string match scan_enable_* [$inst getName]]} {
        $inst setDoNotTouch 1
        [[$inst findITerm Y] getNet] setDoNotTouch 1
        incr tree_buffers
    }
}
$port_net setDoNotTouch 1

puts "scan_enable: [llength $removed] buffers of the placer taken out, [llength $sinks] enables,\
    [llength $other_loads] other loads, $tree_buffers buffers in [expr {$level + 2}] levels of\
    [join [linsert $widths 0 1] {, }]"
