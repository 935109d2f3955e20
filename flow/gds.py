# Layout stream of the routed block

import sys

import pya


# Stop with an exit status, which a bare sys.exit with a message does not give under KLayout's -r
def fail(message):
    print(message)
    sys.exit(1)


# Inputs, given with -rd NAME=VALUE
lef_files = lefs.split()
library_files = libraries.split()
print(f"streaming {design} from {def_file}")

# Read the routed block with the kit's layer map. Cells come in as empty placeholders and only mapped
# layers are made, so that blockages and other purposes of the abstracts stay out of the stream.
layout = pya.Layout()
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files
config.map_file = layer_map
config.read_lef_with_def = False
config.create_other_layers = False
config.macro_resolution_mode = 2
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    fail(f"FAIL: no cell {design} in {def_file}")
used = {layout.cell(index).name for index in top.called_cells()}
print(f"{len(used)} masters placed in {design}")

# Put the kit's layouts of the standard cells and macros in place of the placeholders
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for library in library_files:
    layout.read(library, merge)
    print(f"merged {library}")

# Drop the library cells that the block does not use
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# Stop on a placed master that is still empty
empty = sorted(name for name in used if layout.cell(name).bbox().empty())
if empty:
    fail(f"FAIL: {len(empty)} masters have no layout: {' '.join(empty[:10])}")

# Count the block's own pin shapes and labels on the metal layers
pins = 0
labels = 0
for info in layout.layer_infos():
    index = layout.layer(info)
    shapes = top.shapes(index)
    if info.datatype == 2:
        pins += shapes.size()
    elif info.datatype == 25:
        labels += sum(1 for shape in shapes.each() if shape.is_text())
print(f"{pins} pin shapes and {labels} labels on the block's own metal")
if not pins or not labels:
    fail("FAIL: the block has no pin shapes or no labels")

layout.write(gds_file)
print(f"wrote {gds_file}: {len(used)} masters, top cell {design}")
