# ============================================================================
# picture.tcl : picture of a placed or routed layout
# ============================================================================

foreach lef $::env(KIT_LEFS) {
    read_lef $lef
}
read_def $::env(FLOW_DEF)

# The grid would hide the cells, so its wires leave this session's copy.
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
    }
}
# um per pixel; the README's small picture takes 0.5
set resolution 0.2
if {[info exists ::env(FLOW_PICTURE_RESOLUTION)]} {
    set resolution $::env(FLOW_PICTURE_RESOLUTION)
}
save_image -resolution $resolution $::env(FLOW_PICTURE)
