# ============================================================================
# settings.tcl : layout settings of gpm_blender, by stage
# ============================================================================

# ---------------------------------------------------------------- design
set design_top           gpm_blender
set design_threads       8

# ---------------------------------------------------------------- kit
set kit_site             asap7sc7p5t
set kit_tap_cell         TAPCELL_ASAP7_75t_L
# Repair keeps the flip-flops LVT, whose clock-to-output and setup the
# timing plan counts on.
set kit_dont_use         {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL}
set kit_scan_twins       {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# ---------------------------------------------------------------- floorplan
set floorplan_utilization   0.63
set floorplan_aspect        1.6
set floorplan_core_margin   1.08

# Outline fixed at RTL freeze, from the frozen RTL's synthesis at 63%
set floorplan_frozen_rows    755
set floorplan_frozen_sites   6064

# ---------------------------------------------------------------- macros
set macro_edge_channel   10.0
# A pin channel holds the M4 pins of both columns that face it and the
# window's word registers, and its routes climb to M6 at its edges to cross
# the macro columns. At 12 um those edges kept most of the overflow left.
set macro_pin_channel    13.0
set macro_halo           2.0
set macro_orientations   {R0 MY}

# ---------------------------------------------------------------- keep-out
set keepout_size         25.0
set keepout_center_x     0.40
set keepout_center_y     0.55
set keepout_layers       {M1 M2 M3 M4 M5}

# ---------------------------------------------------------------- pins
set pins_west            {desc_ M6}
set pins_north           {refw_ {M5 M7}}
set pins_east            {recon_ M6 pred_ M6}
set pins_south           {clk {M5 M7} rst_n {M5 M7} scan_ {M5 M7}}

# ---------------------------------------------------------------- taps
set tap_distance         30.0

# ---------------------------------------------------------------- grid
set grid_rail_layers     {M1 M2}
set grid_strap_layer     M5
set grid_strap_width     0.12
set grid_strap_spacing   0.072
set grid_strap_pitch     5.4
set grid_mesh_layers     {M8 M9}
set grid_mesh_width      1.6
set grid_mesh_spacing    1.0
# M8 at 7.2 um, finer than M9, to feed the window banks' pin channel
set grid_mesh_pitch      {7.2 16.0}
# No stack from M5 to M8 stands over a macro within this distance (um) of
# its pin edge, where every route out of the pin channel crosses on M6.
set grid_edge_clear      2.0

# ---------------------------------------------------------------- slices
set slice_band_height    19.0
set slice_units          {u_interp u_intra u_blend}
# The keep-out's band splits where the interpolation columns begin, since no
# register of a lane's intra unit feeds its interpolation unit. The keep-out's
# own blockage holds cells off it, so its margin is narrower than a macro's.
set slice_keepout_split  u_interp
set slice_keepout_margin 1.0

# ---------------------------------------------------------------- spare cells
# A group of 12 gates, a scan flip-flop and a tie-low cell stands in one row
# near every point of a grid at this pitch (um), and more groups are added
# until every row site lies within the reach (um) of a group. A group may
# stand up to the search distance (um) from its point.
set spare_prefix         spare_
set spare_gates          {INVx2 2 INVx4 1 BUFx2 1 BUFx4 1 NAND2x1 2 NOR2x1 2 AOI21x1 1 OAI21x1 1 XOR2x1 1}
set spare_gate_suffix    _ASAP7_75t_R
set spare_flop           SDFHx1_ASAP7_75t_L
set spare_tie_cell       TIELOx1_ASAP7_75t_R
set spare_pitch          24.0
set spare_reach          20.0
set spare_search         15.0

# ---------------------------------------------------------------- routing
set route_signal_layers  {M2 M7}
set route_supply_layers  {M8 M9}
set route_clock_layers   {M4 M7}

# ---------------------------------------------------------------- placement
set place_density        0.70
set place_seed           1
set place_setup_margin   0
set place_hold_margin    10
# The intra reference shifter stands in a vertical spine beside the window
# block, as the plan has it. Its registers and the cells in the fan-in of
# their data pins are held in global placement to a box this wide (um) west
# of the window block's halo, between these heights (um), which span the
# middle six lane bands.
set place_spine_pattern  u_intra.u_shifter.*
set place_spine_width    24.0
set place_spine_bottom   40.0
set place_spine_top      170.0

# ---------------------------------------------------------------- scan enable
# scan_en tree, with enables per leaf buffer and buffers per branch
set scan_enable_leaf_size      30
set scan_enable_branch_size    6
set scan_enable_leaf_buffer    BUFx6f_ASAP7_75t_L
set scan_enable_branch_buffer  BUFx12f_ASAP7_75t_L
set scan_enable_root_buffer    BUFx16f_ASAP7_75t_L

# ---------------------------------------------------------------- ECO
# The routed repair aims hold at 3 ps and leaves the floor below to the
# buffers in front of data pins, since a 10 ps aim padded 4,700 cells into a
# routed block and took 18 ps of setup. Setup keeps 10 ps for the sign-off
# extraction. Hold slack under the floor (ps) at FF after the repair gets a
# buffer if setup has the room.
set eco_setup_margin     10
set eco_hold_margin      3
set eco_hold_floor       10
set eco_hold_setup_room  40
