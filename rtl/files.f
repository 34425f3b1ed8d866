rtl/gpm_pkg.sv
rtl/gpm_sram_256x128.sv
rtl/gpm_sram_256x64.sv
rtl/gpm_clock_gate.sv
rtl/gpm_skid.sv
rtl/gpm_reset_tree.sv
rtl/gpm_intake.sv
rtl/gpm_control.sv
rtl/gpm_refwin.sv
rtl/gpm_neighbor.sv
rtl/gpm_sad.sv
rtl/gpm_interp_lane.sv
rtl/gpm_interp.sv
rtl/gpm_interbuf.sv
rtl/gpm_intra_shifter.sv
rtl/gpm_intra_lane.sv
rtl/gpm_intra.sv
rtl/gpm_weight_gen.sv
rtl/gpm_blend_lane.sv
rtl/gpm_blend.sv
rtl/gpm_output.sv
rtl/gpm_blender.sv
