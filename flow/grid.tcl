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
#   M8 straps 1.6 um, 0.25 ohm/um, 65 uA/um, 16 um between M9 straps 0.5 mV
#   vias M2 to M5 and M5 to M8 at each crossing                      0.9 mV
# That is 4 mV, a third of the budget, which leaves room for the level above.
# At 5.4 um every macro has three M5 straps of each net over its M4 pins; at
# 10.8 um some have one, which alone would drop 7.6 mV.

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
# default arrays break. The stack from M5 to M8 is held to six rows, because
# a stack across the whole M8 strap leaves M6 pads taller than the 0.64 um
# that M6 allows and V7 cuts with no M7 enclosure at the array's ends.
add_pdn_connect -grid core -layers [list $rail_low $rail_high]
add_pdn_connect -grid core -layers [list $rail_high $grid_strap_layer]
add_pdn_connect -grid core -layers [list $grid_strap_layer $mesh_low] -cut_pitch {0.078 0.078} \
    -max_rows 6
add_pdn_connect -grid core -layers [list $mesh_low $mesh_high] -cut_pitch {0.114 0.114}

# ---------------------------------------------------------------- macros
# The M5 straps of the core grid cross the macros and drop onto their M4
# supply pins.
define_pdn_grid -name macros -macro -cells {fakeram_.*} -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers [list M4 $grid_strap_layer]

pdngen

save_stage 2_5_grid
