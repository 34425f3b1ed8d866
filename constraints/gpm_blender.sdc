# ============================================================================
# gpm_blender.sdc : constraints of gpm_blender, modes func and shift
# ============================================================================

# Units are the kit's, ps and fF. The mode comes from SIGNOFF_MODE (func by
# default). The flow's own mode "place" is func with scan_en left free, so that
# the scan paths are repaired too.
set mode func
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# ---------------------------------------------------------------- clock clk
if {$mode eq "shift"} {
    set period 5000
} else {
    set period 680
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ---------------------------------------------------------------- mode
if {$mode eq "func"} {
    # scan_en is held low in functional operation.
    set_case_analysis 0 [get_ports scan_en]
}

# In shift, scan_en is a timed input under the shift budget below, to the
# scan enable of every flip-flop and the test enable of every clock gate, so
# the edges that start and end a shift are checked, gating checks included.

# ---------------------------------------------------------------- drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ---------------------------------------------------------------- derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have only a typical view, so they take 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_*]

# ---------------------------------------------------------------- port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set desc_in   [get_ports {desc_valid desc_data[*]}]
set desc_out  [get_ports desc_ready]
set refw_in   [get_ports {refw_valid refw_data[*]}]
set refw_out  [get_ports refw_ready]
set recon_in  [get_ports {recon_valid recon_data[*]}]
set recon_out [get_ports recon_ready]
set pred_in   [get_ports pred_ready]
set pred_out  [get_ports {pred_valid pred_data[*]}]
set test_in   [get_ports {rst_n scan_en scan_in[*]}]
set test_out  [get_ports {scan_out[*]}]

if {$mode eq "shift"} {
    # Scan shift at 200 MHz: every port has 2 ns outside.
    set inputs  [concat $desc_in $refw_in $recon_in $pred_in $test_in]
    set outputs [concat $desc_out $refw_out $recon_out $pred_out $test_out]
    set_input_delay  {*}$outside -max 2000 $inputs
    set_input_delay  {*}$outside -min 0    $inputs
    set_output_delay {*}$outside -max 2000 $outputs
    set_output_delay {*}$outside -min 0    $outputs
} else {
    # descriptors, west
    set_input_delay  {*}$outside -max 240 $desc_in
    set_input_delay  {*}$outside -min 0   $desc_in
    set_output_delay {*}$outside -max 240 $desc_out
    set_output_delay {*}$outside -min 0   $desc_out

    # reference window, north
    set_input_delay  {*}$outside -max 310 $refw_in
    set_input_delay  {*}$outside -min 0   $refw_in
    set_output_delay {*}$outside -max 310 $refw_out
    set_output_delay {*}$outside -min 0   $refw_out

    # reconstruction return, east
    set_input_delay  {*}$outside -max 270 $recon_in
    set_input_delay  {*}$outside -min 0   $recon_in
    set_output_delay {*}$outside -max 270 $recon_out
    set_output_delay {*}$outside -min 0   $recon_out

    # prediction output, east
    set_input_delay  {*}$outside -max 270 $pred_in
    set_input_delay  {*}$outside -min 0   $pred_in
    set_output_delay {*}$outside -max 270 $pred_out
    set_output_delay {*}$outside -min 0   $pred_out

    # reset and scan, south
    set_input_delay  {*}$outside -max 340 $test_in
    set_input_delay  {*}$outside -min 0   $test_in
    set_output_delay {*}$outside -max 340 $test_out
    set_output_delay {*}$outside -min 0   $test_out
}
