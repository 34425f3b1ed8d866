# ============================================================================
# scan.tcl : swaps every flip-flop for its scan twin
# ============================================================================

# The kit's scan flip-flop has two more pins than its plain twin, so the
# master can't be swapped in place. Each flip-flop is made again under its own
# name with the scan master, keeps its clock, data and output nets, and gets
# scan_en on SE. SI stays open until the chains are stitched after a first
# global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan: the netlist has no net scan_en"
}

# ---------------------------------------------------------------- twins
set twins {}
foreach {plain scan} $kit_scan_twins {
    foreach flavor {L R SL} {
        set from [$db findMaster ${plain}_ASAP7_75t_$flavor]
        set to [$db findMaster ${scan}_ASAP7_75t_$flavor]
        if {$from ne "NULL" && $to ne "NULL"} {
            dict set twins [$from getName] $to
        }
    }
}

# ---------------------------------------------------------------- swap
set swapped 0
set left {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {![dict exists $twins [$master getName]]} {
        # Clock gates keep their cells; any other flip-flop or latch stops the swap.
        if {[string match {DFF*} [$master getName]] || [string match {D[HL]L*} [$master getName]]} {
            lappend left "$name ([$master getName])"
        }
        continue
    }
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    $inst rename "${name}__plain"
    set twin [odb::dbInst_create $block [dict get $twins [$master getName]] $name]
    odb::dbInst_destroy $inst
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$twin findITerm $pin] connect $net
        }
    }
    [$twin findITerm SE] connect $scan_enable
    incr swapped
}

puts "scan: $swapped flip-flops swapped for scan twins"
if {[llength $left]} {
    error "scan: no scan twin for [llength $left] sequential cells, such as [lrange $left 0 4]"
}
