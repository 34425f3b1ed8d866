# ============================================================================
# views.tcl : abstract, netlist and parasitics for hand-off
# ============================================================================

set stage_input $::env(FLOW_BUILD)/6_final.odb
set clock_tree_built 1
source $::env(FLOW_SCRIPTS)/load.tcl

set block [ord::get_db_block]
set views $build/views
file mkdir $views

# ---------------------------------------------------------------- abstract
write_abstract_lef -bloat_occupied_layers $views/$design_top.lef

# The abstract blocks every layer in use over the whole die, the monitor's
# keep-out too. Each layer that the block keeps free there gets its
# obstruction back as the rectangles around the keep-out, so that the SoC can
# place and wire the monitor on M1 to M5.
set holes {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    dict lappend holes [[$box getTechLayer] getName] \
        [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / 1000.0} }]
}
if {[lsort [dict keys $holes]] ne [lsort $keepout_layers]} {
    error "views: the keep-out is held on [dict keys $holes], not on $keepout_layers"
}

proc around {rect hole} {
    lassign $rect left bottom right top
    lassign $hole hole_left hole_bottom hole_right hole_top
    if {$hole_left >= $right || $hole_right <= $left || $hole_bottom >= $top || $hole_top <= $bottom} {
        return [list $rect]
    }
    set pieces {}
    if {$hole_bottom > $bottom} { lappend pieces [list $left $bottom $right $hole_bottom] }
    if {$hole_top < $top}       { lappend pieces [list $left $hole_top $right $top] }
    set low [expr {max($bottom, $hole_bottom)}]
    set high [expr {min($top, $hole_top)}]
    if {$hole_left > $left}     { lappend pieces [list $left $low $hole_left $high] }
    if {$hole_right < $right}   { lappend pieces [list $hole_right $low $right $high] }
    return $pieces
}

set file [open $views/$design_top.lef]
set lines [split [read $file] \n]
close $file
set layer ""
set obstruction 0
set cut 0
set text {}
foreach line $lines {
    set words [string map {; ""} $line]
    if {[lindex $words 0] eq "OBS"} {
        set obstruction 1
    } elseif {$obstruction && [lindex $words 0] eq "END"} {
        set obstruction 0
    } elseif {$obstruction && [lindex $words 0] eq "LAYER"} {
        set layer [lindex $words 1]
    } elseif {$obstruction && [lindex $words 0] eq "RECT" && [dict exists $holes $layer]} {
        set pieces [list [lrange $words 1 4]]
        foreach hole [dict get $holes $layer] {
            set pieces [concat {*}[lmap piece $pieces { around $piece $hole }]]
        }
        foreach piece $pieces {
            lappend text [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}$piece]
        }
        incr cut
        continue
    }
    lappend text $line
}
if {$cut != [dict size $holes]} {
    error "views: $cut obstructions were cut around the keep-out, for [dict size $holes] layers"
}
set file [open $views/$design_top.lef w]
puts -nonewline $file [join $text \n]
close $file

# ---------------------------------------------------------------- netlist
# Taps and fillers have no function and stay out of the netlist.
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
        lappend physical [$master getName]
    }
}
write_verilog -remove_cells [lsort -unique $physical] $views/$design_top.v

# ---------------------------------------------------------------- parasitics
# The kit has one set of extraction rules, so the files of both corners hold
# the same extraction.
extract_parasitics -ext_model_file $::env(KIT_RCX)
write_spef $views/${design_top}_ss.spef
write_spef $views/${design_top}_ff.spef

# ---------------------------------------------------------------- clock arrival
# The hand-off constraints count port delays from the clock edge at the clk
# port, so they take the registers' mean arrival, early and late, from here.
read_spef -corner slow $views/${design_top}_ss.spef
read_spef -corner fast $views/${design_top}_ff.spef
read_mode func

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macros [[$inst getMaster] getName] 1
    }
}
set file [open $build/clock_arrival.tsv w]
puts $file "corner\tregisters\tearly_ps\tlate_ps"
foreach {corner name} {slow ss fast ff} {
    set count 0
    set early_sum 0.0
    set late_sum 0.0
    foreach pin [all_registers -clock clk -clock_pins] {
        if {[dict exists $macros [get_property [get_cells -of_objects $pin] ref_name]]} {
            continue
        }
        with_output_to_variable report [list report_arrival -scene $corner -digits 3 $pin]
        if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $report -> early late]} {
            error "views: no rising clock arrival at [get_full_name $pin]"
        }
        incr count
        set early_sum [expr {$early_sum + $early}]
        set late_sum [expr {$late_sum + $late}]
    }
    puts $file [format "%s\t%d\t%.1f\t%.1f" $name $count [expr {$early_sum / $count}] [expr {$late_sum / $count}]]
}
close $file
