# ============================================================================
# spares.tcl : spare cell survey and insertion
# ============================================================================

set stage_input $::env(FLOW_BUILD)/3_2_global_place.odb
source $::env(FLOW_SCRIPTS)/load.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set step $::env(SPARES_STEP)

# ---------------------------------------------------------------- survey
# Rows (cut at the macros' halos and the keep-out by the taps stage) and
# every placed instance, for flow/spares.py to find free runs of sites in.
# Global placement has placed the logic, which legalization moves off the
# spares later, so only fixed instances stand in their way.
if {$step eq "survey"} {
    set out [open $build/spares_survey.tsv w]
    lassign [[$block getCoreArea] ll] core_x core_y
    lassign [[$block getCoreArea] ur] core_x1 core_y1
    puts $out "core\t$core_x\t$core_y\t$core_x1\t$core_y1"
    foreach row [$block getRows] {
        set box [$row getBBox]
        puts $out "row\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]\t[$row getOrient]\t[[$row getSite] getWidth]"
    }
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        puts $out "inst\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]\t[[$inst getMaster] getName]\t[$inst getPlacementStatus]"
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        puts $out "blockage\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]\t[$blockage isSoft]"
    }
    set masters [list $spare_tie_cell $spare_flop]
    foreach {gate count} $spare_gates {
        lappend masters $gate$spare_gate_suffix
    }
    foreach name $masters {
        set master [$db findMaster $name]
        if {$master eq "NULL"} {
            error "spares: no master $name"
        }
        puts $out "master\t$name\t[$master getWidth]\t[$master getHeight]"
    }
    close $out
    puts "spares: survey of [llength [$block getRows]] rows written"
    exit
}

# ---------------------------------------------------------------- insertion
# Each spare's inputs go to its group's tie-low cell and its outputs stay
# open. A flip-flop's clock pin joins clk, so that the tree builds it in and
# a later metal fix needs no new clock wire.
set clock_net [[$block findBTerm clk] getNet]
set groups 0
set cells 0

proc spare_group {name x y orient} {
    global block db spare_tie_cell tie_net groups
    set tie [odb::dbInst_create $block [$db findMaster $spare_tie_cell] ${name}_tie]
    $tie setOrient $orient
    $tie setLocation $x $y
    $tie setPlacementStatus FIRM
    set tie_net [odb::dbNet_create $block ${name}_low]
    foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $tie_net
        }
    }
    incr groups
}

proc spare_cell {name master x y orient} {
    global block db tie_net clock_net cells
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set sequential [[$inst getMaster] isSequential]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {$sequential && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            $iterm connect $clock_net
        } else {
            $iterm connect $tie_net
        }
    }
    incr cells
}

source $build/spares_insert.tcl
global_connect

# ---------------------------------------------------------------- don't touch
# Repair must neither size nor buffer the spares and their ties. A spare
# flip-flop stays free of don't-touch, which stops the tree builder.
foreach inst [$block getInsts] {
    if {[string match $spare_prefix* [$inst getName]] && ![[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {[string match $spare_prefix* [$net getName]]} {
        $net setDoNotTouch 1
    }
}
puts "spares: $cells spare cells in $groups groups, each with a tie cell"

save_stage 3_3_spares
