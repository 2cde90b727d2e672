import os
import sys

import klayout.db as db

def_file, gds_file = sys.argv[1:3]
pdk = os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.ref")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "sky130hd")
sram = "sky130_sram_2kbyte_1rw1r_32x512_8"

# CELL LAYOUTS
cell_layouts = []
for path in (os.path.join(pdk, "sky130_fd_sc_hd", "gds", "sky130_fd_sc_hd.gds"),
             os.path.join(pdk, "sky130_sram_macros", "gds", sram + ".gds")):
    layout = db.Layout()
    layout.read(path)
    cell_layouts.append(layout)

# DEF
# LEF paths are given in full, because the platform's technology file would
# look for them beside the DEF.
technology = db.Technology()
technology.load(os.path.join(platform, "sky130hd.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [
    os.path.join(platform, "lef", "sky130_fd_sc_hd.tlef"),
    os.path.join(platform, "lef", "sky130_fd_sc_hd_merged.lef"),
    os.path.abspath(os.path.join("build", "flow", "sram", sram + ".lef")),
]
config.read_lef_with_def = False
config.macro_resolution_mode = 0
config.macro_layouts = cell_layouts

top_layout = db.Layout()
top_layout.read(def_file, options)
top = top_layout.top_cell()

# The reader takes the standard cells from their GDS but leaves the SRAM as
# its LEF abstract, so its cell is filled from the PDK's GDS here.
sram_cell = top_layout.cell(sram)
sram_cell.clear()
sram_cell.copy_tree(cell_layouts[1].cell(sram))

# CELLS WITHOUT LAYOUT
missing = [cell.name for cell in top_layout.each_cell() if cell.is_ghost_cell()]
if missing:
    sys.exit("cells without a layout: " + " ".join(sorted(missing)[:20]))

# PIN SHAPES
# The pin shapes (datatype 16) are copied to the drawing datatype (20), so
# that a wire at the top level that ends on a pin also meets metal there.
for layer in (68, 69, 70, 71, 72):
    pin = top_layout.find_layer(layer, 16)
    if pin is None:
        continue
    drawing = top_layout.layer(layer, 20)
    top.shapes(drawing).insert(top.shapes(pin))

# GDS
top_layout.write(gds_file)
print(f"wrote {gds_file}: top {top.name}, {top_layout.cells()} cells")
