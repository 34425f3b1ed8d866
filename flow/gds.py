# ============================================================================
# gds.py : final GDS from the routed DEF and the kit's cells
# ============================================================================

# Run by KLayout with -rd for design, def_file, lef_files, cell_gds, layers
# (the platform's .lyt) and out_file. The .lyt's own LEF path counts from the
# DEF's folder, so the LEFs are named here in full, or the vias go missing.
import sys

import pya

technology = pya.Technology()
technology.load(layers)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lef_files.split()
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 0

# ---------------------------------------------------------------- kit cells
# Standard cells come from the kit's GDS and stay instances. The SRAMs have
# no layout in the kit and stay empty, as black boxes.
libraries = []
for path in cell_gds.split():
    library = pya.Layout()
    library.read(path)
    libraries.append(library)
lefdef.macro_layouts = libraries

# ---------------------------------------------------------------- layout
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"gds: no cell {design} in {def_file}")

empty = sorted(
    layout.cell(index).name
    for index in top.each_child_cell()
    if layout.cell(index).is_empty() and not layout.cell(index).name.startswith("fakeram_")
)
if empty:
    sys.exit(f"gds: {len(empty)} cells have no layout, such as {', '.join(empty[:5])}")

# No time stamp, so that the same DEF always gives the same file.
writing = pya.SaveLayoutOptions()
writing.gds2_write_timestamps = False
layout.write(out_file, writing)
print(f"gds: {out_file} with {sum(1 for _ in top.each_child_cell())} cells under {design}")
