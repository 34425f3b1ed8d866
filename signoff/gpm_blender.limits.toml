# gpm_blender: the specification's limits for the block, flat, in ASAP7.
# Corners are the kit's defaults (SS, TT, FF). Setup is held at SS and hold at FF.

kind  = "block"
kit   = "asap7"

# Planned size is 80,000 cells; this is a ceiling at twice the estimate.
cells = 160000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Static IR drop is judged at the slow corner, with the stated macro powers.
[power]
corner                   = "SS"
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram_256x64  = 2.0

# ---------------------------------------------------------------- clocks
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.680
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.020]

# ---------------------------------------------------------------- ports, functional mode
# Each interface's budget applies to both directions of its handshake.
[[timing.port]]
name      = "desc_*"
modes     = ["func"]
input_ns  = [0.0, 0.240]
output_ns = [0.0, 0.240]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "refw_*"
modes     = ["func"]
input_ns  = [0.0, 0.310]
output_ns = [0.0, 0.310]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "recon_*"
modes     = ["func"]
input_ns  = [0.0, 0.270]
output_ns = [0.0, 0.270]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "pred_*"
modes     = ["func"]
input_ns  = [0.0, 0.270]
output_ns = [0.0, 0.270]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# Reset and scan ports in functional mode: half the period.
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.340]
output_ns = [0.0, 0.340]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# ---------------------------------------------------------------- ports, scan shift
# Scan shift at 200 MHz: 40% of the period on each side.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# ---------------------------------------------------------------- goals
# A 64x64 unit at 8 lanes: at most 2,400 cycles from descriptor to last predicted sample.
[[goal]]
figure = "bench_max_cu64_cycles"
max    = 2400

# Outline: a rectangle 1.6 times as wide as it is high.
[[goal]]
figure = "die_aspect"
value  = "die_width_um / die_height_um"
min    = 1.59
max    = 1.61

# Outline fixed at RTL freeze: 329.616 x 206.010 um, 63% starting utilization.
[[goal]]
figure = "die_area_um2"
min    = 67900
max    = 67910
