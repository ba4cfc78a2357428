# GDS of the final layout

import os
import sys

import klayout.db as db

DEF_FILE = os.environ["MERGE_DEF"]
OUT_FILE = os.environ["MERGE_GDS"]
TECH_FILE = os.environ["MERGE_LYT"]
LEF_FILES = os.environ["MERGE_LEFS"].split()
GDS_FILES = os.environ["MERGE_CELL_GDS"].split()

# Read the routed DEF with the LEF views, named by absolute path, because
# the technology's own LEF list counts from the DEF's folder and a missing
# LEF drops the vias with a warning only
technology = db.Technology()
technology.load(TECH_FILE)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in LEF_FILES]
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
print(f"merge_gds: reading {DEF_FILE}")
layout.read(DEF_FILE, options)
top = layout.top_cell()

# Replace each cell's LEF view with its drawn layout
used = {layout.cell(index).name for index in top.each_child_cell()}
options = db.LoadLayoutOptions()
options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in GDS_FILES:
    print(f"merge_gds: reading {path}")
    layout.read(path, options)

# Stop on a used cell that no GDS gave a layout
drawn = set()
for path in GDS_FILES:
    source = db.Layout()
    source.read(path)
    drawn.update(cell.name for cell in source.each_cell())
missing = sorted(name for name in used if name not in drawn and not name.startswith("VIA_"))
if missing:
    print(f"merge_gds: no layout for {len(missing)} cells: {' '.join(missing[:20])}")
    sys.exit(1)

# Drop the cells that the design does not use
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# Draw the block's pin shapes on their metal too. The DEF's pins come in on
# the pin datatype only, and a top-level wire that meets a pin at the die
# edge would not connect to the few tenths of a micron that stand there
# without drawn metal
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20
for info in list(layout.layer_infos()):
    if info.datatype != PIN_DATATYPE:
        continue
    pins = db.Region(top.shapes(layout.layer(info)))
    if pins.is_empty():
        continue
    top.shapes(layout.layer(info.layer, DRAWING_DATATYPE)).insert(pins)
    print(f"merge_gds: {pins.count()} pin shapes of layer {info.layer} drawn on datatype {DRAWING_DATATYPE}")

layout.write(OUT_FILE)
print(f"merge_gds: wrote {OUT_FILE}, top cell {top.name}, {len(used)} cell types")
