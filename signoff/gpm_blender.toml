# gpm_blender: sign-off configuration of the block, flat, in ASAP7.

include = "signoff/gpm_blender.limits.toml"
design  = "design.json"

# ---------------------------------------------------------------- modes
# One constraint file serves both modes, by SIGNOFF_MODE.
[[mode]]
name = "func"
sdc  = ["constraints/gpm_blender.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/gpm_blender.sdc"]

# ---------------------------------------------------------------- macros
# The project's own models write plainly, where the kit's OR each write into
# the old word.
[[macro]]
name  = "fakeram_256x128"
model = ["tests/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["tests/models/fakeram_256x64.v"]

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the scan flip-flops and chains are made in layout; the RTL declares the scan ports and ties scan_out low"

# ---------------------------------------------------------------- files
# The final layout is given as DEF, since the layout tool's database can't be
# read by the open tools that sign-off runs.
[files]
synth = "build/gpm_blender/synth.v"
def   = "build/gpm_blender/6_final.def"
gds   = "build/gpm_blender/6_final.gds"
