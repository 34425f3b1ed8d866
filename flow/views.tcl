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
