name,figure,value
gpm_blender,bench_cu64_cycles,2128
gpm_blender,cell_area_um2,23440.4
gpm_blender,core_area_um2,66751.9
gpm_blender,die_area_um2,67904.2
gpm_blender,die_aspect,1.6
gpm_blender,excepted_endpoints,0
gpm_blender,exceptions,1
gpm_blender,hold_slack_ns,0.009642
gpm_blender,period_ns,0.68
gpm_blender,power_mw,197.725
gpm_blender,setup_slack_ns,0.013315
gpm_blender,synth_cells,112808
gpm_blender,timed_endpoints,153303
gpm_blender,wire_length_um,1.25627e+06
