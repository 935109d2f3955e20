# Metal and active fill of the routed block

import sys
import time

import pya

sys.path.insert(0, "flow")
from reserved_tracks import reserved_tracks

# Inputs, given with -rd NAME=VALUE
workers = int(threads)
macro_names = set(macros.split())
start = time.time()

# Metal filler rules of the kit's deck, in um
MFIL_A1 = 1.0  # MFil.a1, minimum filler width
MFIL_A2 = 5.0  # MFil.a2, maximum filler width
MFIL_B = 0.42  # MFil.b, minimum filler space
MFIL_C = 0.42  # MFil.c, minimum filler space to metal
MFIL_D = 1.0  # MFil.d, minimum filler space to TRANS

# Activ filler rules of the kit's deck, in um
AFIL_A1 = 1.0  # AFil.a1, minimum filler width
AFIL_B = 0.42  # AFil.b, minimum filler space
AFIL_C = 1.1  # AFil.c, minimum filler space to Cont and GatPoly
AFIL_C1 = 0.42  # AFil.c1, minimum filler space to Activ
AFIL_D = 1.0  # AFil.d, minimum filler space to NWell and nBuLay
AFIL_E = 1.0  # AFil.e, minimum filler space to TRANS
AFIL_I = 1.5  # AFil.i, minimum filler space to PWell:block
AFIL_SIZE = 3.4  # AFil_size_x and AFil_size_y, the kit's own filler size
AFIL_SPACE = 1.6  # AFil_space, the kit's own filler space

# Read the reserved tracks and the chip wire's least width (Mn.a) and space (Mn.b), in um
RESERVED_FIRST, RESERVED_PITCH, MN_A, MN_B = reserved_tracks(def_file, tech_lef)

# Layers of the kit that the fill reads, as (layer, datatype)
ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
TRANS = (26, 0)
NWELL = (31, 0)
NBULAY = (32, 0)
PWELL_BLOCK = (46, 21)
ACTIV_FILLER = (1, 22)
GATPOLY_FILLER = (5, 22)

# Take the filler datatype of each metal from the kit's stream map
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
drawn = {}
filler = {}
with open(layer_map) as stream_map:
    for line in stream_map:
        fields = line.split()
        if len(fields) < 4 or fields[0] not in METALS:
            continue
        purposes = fields[1].split(",")
        if "NET" in purposes:
            drawn[fields[0]] = (int(fields[2]), int(fields[3]))
        if "FILL" in purposes:
            filler[fields[0]] = (int(fields[2]), int(fields[3]))
missing = [name for name in METALS if name not in drawn or name not in filler]
if missing:
    print(f"FAIL: no drawn or filler datatype in {layer_map} for {' '.join(missing)}")
    sys.exit(1)

layout = pya.Layout()
layout.read(gds_in)
top = layout.cell(design)
if top is None:
    print(f"FAIL: no cell {design} in {gds_in}")
    sys.exit(1)
dbu = layout.dbu
store = pya.DeepShapeStore()
store.threads = workers
print(f"read {gds_in} in {time.time() - start:.0f} s")


def um(value):
    return int(round(value / dbu))


def shapes_of(layer_datatype):
    index = layout.find_layer(*layer_datatype)
    if index is None:
        return pya.Region()
    return pya.Region(top.begin_shapes_rec(index), store)


# Collect the die, the macro outlines and every cell outline
die = top.bbox()
die_area = die.area() * dbu * dbu
macros = pya.Region()
cells = pya.Region()
for instance in top.each_inst():
    cells.insert(instance.bbox())
    if instance.cell.name in macro_names:
        macros.insert(instance.bbox())
cells.merge()
macros.merge()
print(f"die {die.width() * dbu:.2f} x {die.height() * dbu:.2f} um, {macros.count()} macros")

# Keep every fill shape inside the die by a metal space, for the neighbour's wires at the edge
inner = pya.Region(die.enlarged(-um(MFIL_C), -um(MFIL_C)))

# Keep Metal5 fill a Metal5 space away from the chip's least-width wires on the reserved tracks
tracks = pya.Region()
half = um(MN_A / 2 + MN_B)
y = RESERVED_FIRST
while um(y) <= die.top:
    tracks.insert(pya.Box(die.left, um(y) - half, die.right, um(y) + half))
    y += RESERVED_PITCH
print(f"{tracks.count()} reserved Metal5 tracks from {RESERVED_FIRST} um, {RESERVED_PITCH} um apart, "
      f"{(RESERVED_PITCH - 2 * half * dbu):.2f} um open between their keep-outs")


# Place boxes on a region, largest first, each pass a filler space clear of the shapes before it.
# The region's parts that got no box in a pass go on to the next, since fill_region returns them apart.
def fill_boxes(region, passes, margin, layer_datatype):
    target = layout.layer(*layer_datatype)
    placed = pya.Region()
    remaining = region
    for width, height, space in passes:
        box_cell = layout.create_cell(f"fill_{layer_datatype[0]}_{um(width)}_{um(height)}")
        footprint = pya.Box(0, 0, um(width), um(height))
        box_cell.shapes(target).insert(footprint)
        holder = layout.create_cell("fill_holder")
        leftover = pya.Region()
        untouched = pya.Region()
        holder.fill_region(remaining, box_cell.cell_index(), footprint, pya.Vector(um(width + space), 0),
                           pya.Vector(0, um(height + space)), None, leftover, pya.Vector(um(margin), um(margin)),
                           untouched)
        count = 0
        for instance in holder.each_inst():
            for trans in instance.cell_inst.each_trans():
                placed.insert(footprint.transformed(trans))
                count += 1
        print(f"  {count} boxes of {width} x {height} um", flush=True)
        holder.delete()
        box_cell.delete()
        remaining = leftover + untouched

    # Drop boxes that came too close across two parts of the region, which the passes do not space
    largest = max(max(width, height) for width, height, space in passes)
    placed = placed.with_bbox_max(0, um(largest) + 1)
    placed = placed.not_interacting(placed.space_check(um(margin)).edges())
    top.shapes(target).insert(placed)
    print(f"  {placed.count()} boxes kept", flush=True)
    return placed


# Cut a region into fill pieces at most the maximum filler width across, and drop every piece that breaks
# the filler width or space. Pieces follow the gaps between wires, where boxes on a grid fit poorly.
def fill_pieces(region, layer_datatype):
    half = um(MFIL_A1) // 2
    opened = region.sized(-half).sized(half) & region
    period = um(MFIL_A2 + MFIL_B)
    cuts = pya.Region()
    for x in range(die.left + period - um(MFIL_B), die.right, period):
        cuts.insert(pya.Box(x, die.bottom, x + um(MFIL_B), die.top))
    for y in range(die.bottom + period - um(MFIL_B), die.top, period):
        cuts.insert(pya.Box(die.left, y, die.right, y + um(MFIL_B)))
    pieces = ((opened - cuts).sized(-half).sized(half) & opened).with_bbox_max(0, um(MFIL_A2) + 1)
    errors = pieces.space_check(um(MFIL_B)).edges() + pieces.width_check(um(MFIL_A1)).edges()
    pieces = pieces.not_interacting(errors)
    top.shapes(layout.layer(*layer_datatype)).insert(pieces)
    print(f"  {pieces.count()} pieces, {pieces.non_rectangles().count()} of them not rectangles", flush=True)
    return pieces


# Fill Metal1 to Metal5 outside the macros, clear of metal and of the reserved tracks
before = {}
added = {}
for name in METALS:
    metal = shapes_of(drawn[name]) + shapes_of((drawn[name][0], 2))
    blocked = metal.sized(um(MFIL_C)) + macros + shapes_of(TRANS).sized(um(MFIL_D))
    if name == "Metal5":
        blocked += tracks
    room = (inner - blocked).flatten().merged()
    print(f"{name}: {room.area() * dbu * dbu / die_area * 100:.2f}% of the die open to fill", flush=True)
    placed = fill_pieces(room, filler[name])
    before[name] = metal.area() * dbu * dbu / die_area
    added[name] = placed.area() * dbu * dbu / die_area
    print(f"{name}: {before[name] * 100:.2f}% drawn, {added[name] * 100:.2f}% fill added "
          f"({time.time() - start:.0f} s)", flush=True)


# Collect the front-end shapes near the open room
def edge_shapes(layer_datatype):
    index = layout.find_layer(*layer_datatype)
    if index is None:
        return pya.Region()
    return pya.Region(pya.RecursiveShapeIterator(layout, top, index, near, False))


# Copy the front-end fill of another stream in place of a new Activ fill. A metal-only change keeps every
# layer below Metal1, and a new Activ fill would follow the moved wires' vias.
front_end_from = globals().get("front_end_from", "")
if front_end_from:
    source = pya.Layout()
    source.read(front_end_from)
    source_top = source.cell(design)
    if source_top is None:
        print(f"FAIL: no cell {design} in {front_end_from}")
        sys.exit(1)
    copied = 0
    for layer_datatype in (ACTIV_FILLER, GATPOLY_FILLER):
        index = source.find_layer(*layer_datatype)
        if index is None:
            continue
        shapes = source_top.shapes(index)
        top.shapes(layout.layer(*layer_datatype)).insert(shapes)
        copied += shapes.size()
    if not copied:
        print(f"FAIL: no front-end fill in {front_end_from}")
        sys.exit(1)
    before["Activ"] = shapes_of(ACTIV).area() * dbu * dbu / die_area
    added["Activ"] = shapes_of(ACTIV_FILLER).area() * dbu * dbu / die_area
    print(f"Activ and GatPoly: {copied} fill shapes copied from {front_end_from}", flush=True)
else:
    # Fill Activ outside every cell and macro, clear of the front-end layers near their edges
    room = (inner - cells).merged()
    near = room.sized(um(max(AFIL_C, AFIL_C1, AFIL_D, AFIL_E, AFIL_I)))
    blocked = (edge_shapes(ACTIV).sized(um(AFIL_C1)) + (edge_shapes(CONT) + edge_shapes(GATPOLY)).sized(um(AFIL_C))
               + (edge_shapes(NWELL) + edge_shapes(NBULAY)).sized(um(AFIL_D)) + edge_shapes(TRANS).sized(um(AFIL_E))
               + edge_shapes(PWELL_BLOCK).sized(um(AFIL_I)))
    room -= blocked
    print(f"Activ: {room.area() * dbu * dbu / die_area * 100:.2f}% of the die open to fill", flush=True)
    placed = fill_boxes(room, [(AFIL_SIZE, AFIL_SIZE, AFIL_SPACE), (AFIL_A1, AFIL_A1, AFIL_B)], AFIL_B, ACTIV_FILLER)
    before["Activ"] = shapes_of(ACTIV).area() * dbu * dbu / die_area
    added["Activ"] = placed.area() * dbu * dbu / die_area
    print(f"Activ: {before['Activ'] * 100:.2f}% drawn, {added['Activ'] * 100:.2f}% fill added")

# Report the global densities
print(f"{'layer':8} {'before':>8} {'after':>8}")
for name in before:
    print(f"{name:8} {before[name] * 100:7.2f}% {(before[name] + added[name]) * 100:7.2f}%")

layout.write(gds_out)
print(f"wrote {gds_out} in {time.time() - start:.0f} s")
