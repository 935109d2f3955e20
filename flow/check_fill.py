# Fill keep-out check of the filled stream

import sys

import pya

sys.path.insert(0, "flow")
from reserved_tracks import reserved_tracks

# Read the chip wires on the reserved Metal5 tracks and their space, in um (Mn.a, Mn.b)
RESERVED_FIRST, RESERVED_PITCH, WIRE_WIDTH, WIRE_SPACE = reserved_tracks(def_file, tech_lef)

GRID = 0.005
FILLER = 22
METAL5 = 67
TOP_METALS = [126, 134]
FRONT_END = [1, 5]
BASE_LAYERS = [1, 5, 6, 14, 31]

layout = pya.Layout()
layout.read(gds_file)
top = layout.cell(design)
if top is None:
    print(f"FAIL: no cell {design} in {gds_file}")
    sys.exit(1)
print(f"checking the fill of {design} in {gds_file}")

# Apply a deliberate fault for the failing case
if "edit" in globals() and edit:
    print(f"editing the layout with {edit} before the check")
    exec(open(edit).read())

misses = 0


def result(passed, message):
    global misses
    print(f"{'pass' if passed else 'MISS'}: {message}")
    if not passed:
        misses += 1


def um(value):
    return int(round(value / layout.dbu))


# Gather the fill of the top cell by layer
fill = {}
for info in layout.layer_infos():
    if info.datatype == FILLER:
        fill[info.layer] = pya.Region(top.shapes(layout.layer(info)))
total = sum(region.count() for region in fill.values())
print(f"{total} fill shapes on layers {' '.join(str(layer) for layer in sorted(fill))}")
result(total > 0, f"{total} fill shapes in the top cell")

# Check Metal5 fill against every reserved track and its space
die = top.bbox()
keepout = pya.Region()
half = WIRE_WIDTH / 2 + WIRE_SPACE
y = RESERVED_FIRST
tracks = 0
while um(y) <= die.top:
    keepout.insert(pya.Box(die.left, um(y) - um(half), die.right, um(y) + um(half)))
    tracks += 1
    y += RESERVED_PITCH
metal5 = fill.get(METAL5, pya.Region())
touching = metal5.overlapping(keepout)
result(touching.is_empty(), f"{touching.count()} of {metal5.count()} Metal5 fill shapes on or within "
       f"{WIRE_SPACE} um of the {tracks} reserved tracks")

# Check that every fill vertex lies on the manufacturing grid
off_grid = sum(region.grid_check(um(GRID), um(GRID)).count() for region in fill.values())
result(off_grid == 0, f"{off_grid} fill vertices off the {GRID} um grid")

# Check that no fill lies over a macro
macro_names = set(macros.split())
outlines = pya.Region()
cells = pya.Region()
base_layers = [index for index in (layout.find_layer(layer, 0) for layer in BASE_LAYERS) if index is not None]
for instance in top.each_inst():
    # Leave out the via cells, which draw nothing below Metal1, so a via that a metal-only change adds may
    # lie over the released front-end fill
    if any(not instance.cell.bbox(index).empty() for index in base_layers):
        cells.insert(instance.bbox())
    if instance.cell.name in macro_names:
        outlines.insert(instance.bbox())
over = sum(region.overlapping(outlines).count() for region in fill.values())
result(over == 0, f"{over} fill shapes over the {outlines.count()} macros")

# Check that the top metals carry no fill
top_fill = sum(fill[layer].count() for layer in TOP_METALS if layer in fill)
result(top_fill == 0, f"{top_fill} fill shapes on TopMetal1 and TopMetal2")

# Check that Activ and GatPoly fill stay out of every cell
inside = sum(fill[layer].overlapping(cells).count() for layer in FRONT_END if layer in fill)
result(inside == 0, f"{inside} Activ and GatPoly fill shapes over a cell or macro")

if misses:
    print(f"FAIL: {misses} fill checks missed")
    sys.exit(1)
print("PASS: fill keeps out of the reserved tracks, macros, top metals and cells")
