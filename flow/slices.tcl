# ============================================================================
# slices.tcl : lane datapath registers in bit-ordered columns
# ============================================================================

set stage_input $::env(FLOW_BUILD)/2_5_grid.odb
source $::env(FLOW_SCRIPTS)/load.tcl

set block [ord::get_db_block]
set dbu 1000.0

# ---------------------------------------------------------------- lane registers
# A lane register is UNIT.<scopes>.g_lane[K].u_lane.<stage>_q with its bits,
# as in u_interp.g_lane[3].u_lane.hsum_q[5]; an unpacked array adds indexes
# ahead of the bit. Each stage register of a lane becomes one column.
set registers {}
set lanes {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp {^(u_[a-z]+)\..*g_lane\[(\d+)\]\.u_lane\.(\w+_q)((?:\[\d+\])*)} $name -> unit lane stage indexes]} {
        continue
    }
    if {$unit ni $slice_units || ![string match {SDF*} [[$inst getMaster] getName]]} {
        continue
    }
    set order [lmap index [regexp -all -inline {\d+} $indexes] { format %06d $index }]
    dict lappend registers [list $lane $unit $stage] [list [join $order .] $inst]
    dict set lanes $lane 1
}
set lanes [lsort -integer [dict keys $lanes]]
if {![llength $lanes]} {
    error "slices: no lane registers found under $slice_units"
}

# ---------------------------------------------------------------- stage order
# The pipeline order of a unit's stages is read from the netlist: a stage
# comes after every stage whose outputs reach its inputs through logic alone.
proc net_sources {net} {
    global net_memo register_of
    if {[info exists net_memo($net)]} {
        return $net_memo($net)
    }
    set net_memo($net) {}
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[info exists register_of($inst)]} {
            lappend found $register_of($inst)
        } elseif {![[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend found {*}[net_sources [$input getNet]]
                }
            }
        }
    }
    set net_memo($net) [lsort -unique $found]
    return $net_memo($net)
}

proc lane_registers {lane} {
    set found {}
    dict for {key bits} $::registers {
        if {[lindex $key 0] == $lane} {
            dict set found [lrange $key 1 2] $bits
        }
    }
    return $found
}

set first [lindex $lanes 0]
foreach {key bits} [lane_registers $first] {
    foreach bit $bits {
        set register_of([lindex $bit 1]) $key
    }
}
set level {}
set after {}
foreach {key bits} [lane_registers $first] {
    dict set level $key 0
    set sources {}
    foreach bit $bits {
        set net [[[lindex $bit 1] findITerm D] getNet]
        if {$net ne "NULL"} {
            lappend sources {*}[net_sources $net]
        }
    }
    dict set after $key [lsearch -all -inline -not -exact [lsort -unique $sources] $key]
}
for {set pass 0} {$pass < [dict size $level]} {incr pass} {
    set moved 0
    dict for {key sources} $after {
        foreach source $sources {
            if {[lindex $source 0] eq [lindex $key 0] && [dict get $level $source] + 1 > [dict get $level $key] &&
                [dict get $level $source] < [dict size $level]} {
                dict set level $key [expr {[dict get $level $source] + 1}]
                set moved 1
            }
        }
    }
    if {!$moved} {
        break
    }
}

# Columns from east to west: blend and intra stages from the last back to the
# first, beside the output and the window block, then the interpolation from
# its input at the east to its buffer writes at the west.
set columns {}
foreach unit {u_blend u_intra} {
    set stages [lsort -integer -decreasing -index 1 [lmap {key value} $level {
        if {[lindex $key 0] ne $unit} continue
        list $key $value
    }]]
    lappend columns {*}[lmap entry $stages { lindex $entry 0 }]
}
set stages [lsort -integer -increasing -index 1 [lmap {key value} $level {
    if {[lindex $key 0] ne "u_interp"} continue
    list $key $value
}]]
lappend columns {*}[lmap entry $stages { lindex $entry 0 }]
foreach unit $slice_units {
    puts "slices: $unit [lmap key $columns { if {[lindex $key 0] ne $unit} continue; list [lindex $key 1] [dict get $level $key] }]"
}

# ---------------------------------------------------------------- rows
set rows_by_y {}
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    dict lappend rows_by_y $y $row
}
set row_ys [lsort -integer [dict keys $rows_by_y]]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Occupied stretches of each row: taps and end caps now, slice bits as they go.
set taken {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
}

proc free_site {y x width} {
    # first free site at or east of x in the rows at y, within 40 sites
    global rows_by_y taken site_width
    if {![dict exists $rows_by_y $y]} {
        return {}
    }
    for {set step 0} {$step < 40} {incr step} {
        foreach candidate [list [expr {$x + $step * $site_width}] [expr {$x - $step * $site_width}]] {
            foreach row [dict get $rows_by_y $y] {
                set box [$row getBBox]
                lassign [$row getOrigin] origin
                set start [expr {$origin + round(double($candidate - $origin) / $site_width) * $site_width}]
                if {$start < [$box xMin] || $start + $width > [$box xMax]} {
                    continue
                }
                set clear 1
                if {[dict exists $taken $y]} {
                    foreach span [dict get $taken $y] {
                        if {$start < [lindex $span 1] && $start + $width > [lindex $span 0]} {
                            set clear 0
                            break
                        }
                    }
                }
                if {$clear} {
                    return [list $start [$row getOrient]]
                }
            }
        }
    }
    return {}
}

# ---------------------------------------------------------------- bands
# Lanes are bands stacked from the north, centred on the core. The band that
# meets the keep-out is made tall enough to hold it whole with its margin, so
# that no other band is cut by it, and it leaves the keep-out's width free.
set core [$block getCoreArea]
set logic_left [$core xMin]
set logic_right [$core xMax]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMin] + [$box xMax] < [$core xMin] + [$core xMax]} {
        set logic_left [expr {max($logic_left, [$box xMax])}]
    } else {
        set logic_right [expr {min($logic_right, [$box xMin])}]
    }
}
set margin [microns [expr {$macro_halo + 2.0}]]
set logic_left [expr {$logic_left + $margin}]
set logic_right [expr {$logic_right - $margin}]

set band_rows [expr {int([microns $slice_band_height] / $row_height)}]
set band_count [llength $lanes]
set middle_row [expr {int((([$core yMin] + [$core yMax]) / 2 - [$core yMin]) / $row_height)}]
set top_row [expr {$middle_row + $band_count * $band_rows / 2}]
set keepout [lindex [lmap blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    $blockage getBBox
}] 0]

# rows of each band, from the north
set heights [lrepeat $band_count $band_rows]
set keepout_band -1
if {$keepout ne ""} {
    set keepout_margin [microns $slice_keepout_margin]
    set keepout_low [expr {int(floor(([$keepout yMin] - $keepout_margin - [$core yMin]) / double($row_height)))}]
    set keepout_high [expr {int(ceil(([$keepout yMax] + $keepout_margin - [$core yMin]) / double($row_height)))}]
    set keepout_band [expr {($top_row - ($keepout_low + $keepout_high) / 2) / $band_rows}]
    set keepout_band [expr {min(max($keepout_band, 0), $band_count - 1)}]
    set tall [expr {max($band_rows, $keepout_high - $keepout_low)}]
    lset heights $keepout_band $tall
    set top_row [expr {$keepout_low - ($tall - ($keepout_high - $keepout_low)) / 2 + $tall + $keepout_band * $band_rows}]
}
set bottom_row [expr {$top_row - [tcl::mathop::+ {*}$heights]}]
if {$bottom_row < 0 || $top_row > [llength $row_ys]} {
    error "slices: the bands, rows $bottom_row to $top_row, do not fit the core"
}

set sites {}
set placed 0
set missed {}
foreach lane $lanes {
    set band_index [lsearch $lanes $lane]
    set rows_here [lindex $heights $band_index]
    set band_top [expr {[$core yMin] + ($top_row - [tcl::mathop::+ 0 {*}[lrange $heights 0 $band_index-1]]) * $row_height}]
    set band_bottom [expr {$band_top - $rows_here * $row_height}]

    # free stretches of the band, east to west
    if {$band_index == $keepout_band} {
        set spans [list [list [expr {[$keepout xMax] + $keepout_margin}] $logic_right] \
                        [list $logic_left [expr {[$keepout xMin] - $keepout_margin}]]]
    } else {
        set spans [list [list $logic_left $logic_right]]
    }

    # sub-columns of each stage register; the west span starts at the split
    set slots {}
    set split -1
    set own [lane_registers $lane]
    foreach key $columns {
        if {![dict exists $own $key]} {
            continue
        }
        if {$split < 0 && [lindex $key 0] eq $slice_keepout_split} {
            set split [llength $slots]
        }
        set bits [lsort -index 0 [dict get $own $key]]
        for {set start 0} {$start < [llength $bits]} {incr start $rows_here} {
            lappend slots [lrange $bits $start [expr {$start + $rows_here - 1}]]
        }
    }
    if {[llength $spans] == 1} {
        set split [llength $slots]
        set counts [list $split]
    } elseif {$split <= 0} {
        error "slices: lane $lane has no $slice_keepout_split column to split at, or no column east of it"
    } else {
        set counts [list $split [expr {[llength $slots] - $split}]]
    }
    set pitches [lmap span $spans count $counts {
        expr {([lindex $span 1] - [lindex $span 0]) / double(max($count, 1))}
    }]

    set index 0
    foreach slot $slots {
        # the slot's column, counted east to west within its span
        set part [expr {$index < $split ? 0 : 1}]
        set offset [expr {($index - $part * $split + 0.5) * [lindex $pitches $part]}]
        set x [expr {int([lindex $spans $part 1] - $offset)}]
        set row $band_bottom
        foreach bit $slot {
            set inst [lindex $bit 1]
            set width [[$inst getMaster] getWidth]
            set spot [free_site $row [expr {$x - $width / 2}] $width]
            if {$spot eq ""} {
                lappend missed [$inst getName]
            } else {
                lassign $spot start orient
                $inst setOrient $orient
                $inst setLocation $start $row
                $inst setPlacementStatus FIRM
                dict lappend taken $row [list $start [expr {$start + $width}]]
                lappend sites [format "%s\t%.3f\t%.3f\t%s" [$inst getName] [expr {$start / $dbu}] [expr {$row / $dbu}] $orient]
                incr placed
            }
            incr row $row_height
        }
        incr index
    }
    puts [format "slices: lane %d band %.2f to %.2f um, %d columns at %s um" $lane \
        [expr {$band_bottom / $dbu}] [expr {$band_top / $dbu}] [llength $slots] \
        [join [lmap pitch $pitches { format %.2f [expr {$pitch / $dbu}] }] " and "]]
}

# ---------------------------------------------------------------- port registers
# The skid registers of each data bit stand in the edge channel beside its
# pin, on the nearest free sites of the nearest rows, and are held there like
# the lane bits.
set port_units {desc_ u_desc_skid refw_ u_refw_skid recon_ u_recon_skid pred_ u_output.u_skid}
set port_registers {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^(u_\w+_skid|u_output\.u_skid)\.(?:main|skid)_data_q\[(\d+)\]} $name -> unit bit]} {
        dict lappend port_registers "$unit $bit" $inst
    }
}
set port_placed 0
foreach bterm [$block getBTerms] {
    if {![regexp {^(desc_|refw_|recon_|pred_)data\[(\d+)\]$} [$bterm getName] -> prefix bit]} {
        continue
    }
    set key "[dict get $port_units $prefix] $bit"
    if {![dict exists $port_registers $key]} {
        continue
    }
    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    set nearest [lsort -integer -index 1 [lmap y $row_ys { list $y [expr {abs($y - $pin_y)}] }]]
    foreach inst [dict get $port_registers $key] {
        set width [[$inst getMaster] getWidth]
        set x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - $width)}]
        set spot {}
        foreach entry [lrange $nearest 0 39] {
            set row [lindex $entry 0]
            set spot [free_site $row $x $width]
            if {$spot ne ""} {
                break
            }
        }
        if {$spot eq ""} {
            lappend missed [$inst getName]
            continue
        }
        lassign $spot start orient
        $inst setOrient $orient
        $inst setLocation $start $row
        $inst setPlacementStatus FIRM
        dict lappend taken $row [list $start [expr {$start + $width}]]
        lappend sites [format "%s\t%.3f\t%.3f\t%s" [$inst getName] [expr {$start / $dbu}] [expr {$row / $dbu}] $orient]
        incr port_placed
    }
}
puts "slices: $port_placed port registers beside their pins"

if {[llength $missed]} {
    error "slices: [llength $missed] registers found no site, such as [lrange $missed 0 4]"
}
set out [open $build/slices.tsv w]
puts $out "instance\tx_um\ty_um\torient"
puts $out [join $sites "\n"]
close $out
puts "slices: $placed registers placed and held"

save_stage 3_1_slices
