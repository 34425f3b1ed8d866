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

# ---------------------------------------------------------------- faults
# One register stage more between the return port register and the intra
# assembly must fail the bench through the latency assertions.
[[fault]]
patch = "tests/faults/return_stage.patch"
fails = "bench"

# ---------------------------------------------------------------- structure
[[allow]]
what   = "unread_input"
names  = ["desc_data[46]", "desc_data[47]", "desc_data[48]", "desc_data[49]", "desc_data[50]",
          "desc_data[51]", "desc_data[52]", "desc_data[53]", "desc_data[54]", "desc_data[55]",
          "desc_data[56]", "desc_data[57]", "desc_data[58]", "desc_data[59]", "desc_data[60]",
          "desc_data[61]", "desc_data[62]", "desc_data[63]",
          "refw_data[122]", "refw_data[123]", "refw_data[124]", "refw_data[125]", "refw_data[126]",
          "refw_data[127]"]
reason = "reserved descriptor bits 63:46 and window-beat bits 127:122 are ignored, as the interface specifies"

[[coverage.exclude]]
module = "gpm_intra"
text   = ["7'd67:", "7'd68:", "7'd69:", "7'd70:", "7'd71:", "7'd72:",
          "7'd73:", "7'd74:", "7'd75:", "7'd76:", "7'd77:", "7'd78:",
          "7'd79:", "7'd80:", "7'd81:", "7'd82:", "7'd83:", "7'd84:",
          "7'd85:", "7'd86:", "7'd87:", "7'd88:", "7'd89:", "7'd90:",
          "7'd91:", "7'd92:", "7'd93:", "7'd94:", "7'd95:", "7'd96:",
          "7'd97:", "7'd98:", "7'd99:", "7'd100:", "7'd101:", "7'd102:",
          "7'd103:", "7'd104:", "7'd105:", "7'd106:", "7'd107:", "7'd108:",
          "7'd109:", "7'd110:", "7'd111:", "7'd112:", "7'd113:", "7'd114:",
          "7'd115:", "7'd116:", "7'd117:", "7'd118:", "7'd119:", "7'd120:",
          "7'd121:", "7'd122:", "7'd123:", "7'd124:", "7'd125:", "7'd126:",
          "default: decode"]
reason = "mode codes 67 to 127 never reach the intra mode decoder, because the intake maps them to planar (0) as the interface specifies"
