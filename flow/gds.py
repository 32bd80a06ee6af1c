# GDS of the routed block

import os
import re
import sys

import klayout.db as db

top = "hdm"
def_file, gds_file = sys.argv[1:3]
kit = os.environ["PDK_ROOT"] + "/ihp-sg13g2"
cells = kit + "/libs.ref/sg13g2_stdcell"
sram = kit + "/libs.ref/sg13g2_sram"
lef_files = [
    cells + "/lef/sg13g2_tech.lef",
    cells + "/lef/sg13g2_stdcell.lef",
    sram + "/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef",
]
gds_files = [
    cells + "/gds/sg13g2_stdcell.gds",
    sram + "/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds",
]

# Read the routed DEF on the kit's layer map
# The LEF files are given by absolute path. Paths that a technology file
# holds count from the DEF's folder, and a DEF read from elsewhere then loses
# its vias with no more than a warning.
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = kit + "/libs.tech/klayout/tech/sg13g2.map"
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 2
lefdef.produce_cell_outlines = False
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False
layout = db.Layout()
layout.read(def_file, options)
print(f"gds: read {def_file}")

# Fill the cells from the kit's layouts
for path in gds_files:
    layout.read(path)
    print(f"gds: merged {path}")

# Keep the top cell and what it places
# The SRAM's own layout holds a few empty cells, so only the cells that the
# DEF places must have shapes.
merged = db.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(layout.cell(top))
placed_cells = {merged.cell(index) for index in merged.cell(top).each_child_cell()}
empty = sorted(cell.name for cell in placed_cells if cell.is_empty())
if empty:
    sys.exit(f"gds: {len(empty)} cells have no layout, such as {', '.join(empty[:5])}")

# Check that every routed via reached the layout
# Each via of the signal routes must stand in the top cell as an instance of
# its via cell.
with open(def_file) as text:
    design = text.read()
via_names = set(re.findall(r"^\s*-\s+(\S+)", design.split("VIAS", 1)[1].split("END VIAS")[0], re.M))
with open(lef_files[0]) as text:
    via_names |= set(re.findall(r"^VIA\s+(\S+)", text.read(), re.M | re.I))
nets = design.split("\nNETS ", 1)[1].split("END NETS")[0]
routed = sum(1 for word in nets.split() if word in via_names)
placed = 0
for instance in merged.cell(top).each_inst():
    name = instance.cell.name
    if name.startswith("VIA_") or name in via_names:
        placed += instance.size()
print(f"gds: {routed} vias in the routes of {def_file}, {placed} via cells in the layout")
if placed < routed:
    sys.exit("gds: the layout lost vias of the routes")

# Write without timestamps, so that a rebuild gives the same bytes
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
merged.write(gds_file, save)
print(f"gds: wrote {gds_file}")
