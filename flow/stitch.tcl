# ============================================================================
# stitch.tcl : scan chains stitched by location
# ============================================================================

# Sourced by place.tcl after the first global placement, while the cells
# stand near their final places. The kit's SDFHx1 has only QN, so every
# flip-flop feeds the next one's SI from QN and the data inverts at each
# stage. scan_chains.tsv gives the order that a shift test needs.
set block [ord::get_db_block]
set scan_chains     16
set scan_band       1.08
set scan_no_tail    {u_reset.*}

# ---------------------------------------------------------------- flip-flops
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![string match $spare_prefix* [$inst getName]]} {
        set box [$inst getBBox]
        lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2000.0}] \
            [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
    }
}
set flop_count [llength $flops]
if {$flop_count < $scan_chains} {
    error "stitch: $flop_count scan flip-flops for $scan_chains chains"
}

# ---------------------------------------------------------------- order
# The flip-flops are cut into upright strips of equal count, west to east,
# one a chain. A chain runs north through the west half of its strip and
# back south through the east half, in bands that it crosses alternately,
# so that it starts and ends near the scan pins on the south edge.
proc snake {cells direction} {
    global scan_band
    set keyed {}
    foreach cell $cells {
        lassign $cell inst x y
        set band [expr {int(floor($y / $scan_band))}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list [expr {$direction * $band}] $along $cell]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }]
}

set by_x [lsort -real -index 1 $flops]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $flop_count / $scan_chains}]
    set last [expr {($chain + 1) * $flop_count / $scan_chains - 1}]
    set strip [lrange $by_x $first $last]
    set half [expr {[llength $strip] / 2}]
    set order [concat [snake [lrange $strip 0 [expr {$half - 1}]] 1] [snake [lrange $strip $half end] -1]]

    # The reset tree's registers, whose first stage samples the port, are
    # kept off the end of a chain, since a crossing check fails a scan output
    # fed from a synchronizer.
    foreach pattern $scan_no_tail {
        set tail [expr {[llength $order] - 1}]
        set index $tail
        while {$index > 0 && [string match $pattern [string map {\\ {}} [[lindex $order $index 0] getName]]]} {
            incr index -1
        }
        if {$index != $tail} {
            set moved [lindex $order $index]
            set order [lreplace $order $index $index]
            lappend order $moved
        }
    }
    lappend chains [lmap cell $order { lindex $cell 0 }]
}

# ---------------------------------------------------------------- nets
proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "stitch: no port $name"
    }
    return [$bterm getNet]
}

# A scan output is tied low in the RTL, through a buffer or straight from a
# tie cell. The tie is cut off, and the chain's last QN drives the port.
proc drive_port {name net} {
    set port [port_net $name]
    set ties {}
    foreach iterm [$port getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set driver [$iterm getInst]
        set inputs [lmap pin [$driver getITerms] { if {![$pin isInputSignal]} continue; set pin }]
        if {[llength $inputs] == 1 && ![string match TIE* [[$driver getMaster] getName]]} {
            set input [lindex $inputs 0]
            set old [$input getNet]
            $input disconnect
            $input connect $net
            lappend ties $old
            return $ties
        }
        $iterm disconnect
        if {[string match TIE* [[$driver getMaster] getName]]} {
            odb::dbInst_destroy $driver
        }
    }
    set bterm [[ord::get_db_block] findBTerm $name]
    $bterm disconnect
    $bterm connect $net
    return [list $port]
}

proc drop_idle_ties {nets} {
    foreach net [lsort -unique $nets] {
        if {$net eq "NULL"} {
            continue
        }
        set loads [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
        if {[llength $loads] || [llength [$net getBTerms]]} {
            continue
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[string match TIE* [[$inst getMaster] getName]]} {
                odb::dbInst_destroy $inst
            }
        }
        if {![llength [$net getITerms]]} {
            odb::dbNet_destroy $net
        }
    }
}

# ---------------------------------------------------------------- stitch
set table [open $build/scan_chains.tsv w]
puts $table "chain\tposition\tinstance"
set idle {}
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set previous [port_net "scan_in\[$chain\]"]
    set position 0
    foreach inst [lindex $chains $chain] {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [output_net $inst]
        puts $table "$chain\t$position\t[$inst getName]"
        incr position
    }
    lappend idle {*}[drive_port "scan_out\[$chain\]" $previous]
    lappend lengths $position
}
close $table
drop_idle_ties $idle

puts "stitch: $flop_count flip-flops in $scan_chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
