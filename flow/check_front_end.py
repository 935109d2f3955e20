# Front-end layers of a stream against the recorded base

import hashlib
import os
import sys
import time
import xml.etree.ElementTree as ElementTree

import pya

# Inputs, given with -rd NAME=VALUE: design, gds_file, layer_table, record; write=1 writes the record, and
# command names the make call that wrote it
writing = globals().get("write", "") == "1"
command = globals().get("command", "make front-end-record")
start = time.time()


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


# Stop before the long read where there is no record to compare with, as for a derivative whose record is
# not yet written
if not writing and not os.path.isfile(record):
    fail(f"no record {record}; write it from the released stream with {command}")


# Take the front-end layers from the kit's layer table, which lists the layers from the substrate up: every
# layer number named before Metal1, contacts included
names = {}
front_end = set()
for entry in ElementTree.parse(layer_table).getroot().iter("properties"):
    name = entry.findtext("name") or ""
    source = (entry.findtext("source") or "").split("@")[0]
    if name.startswith("Metal1."):
        break
    if "/" in source:
        layer, datatype = (int(field) for field in source.split("/"))
        front_end.add(layer)
        names[(layer, datatype)] = name
if not front_end:
    fail(f"no layers below Metal1 in {layer_table}")
print(f"front-end layers of the kit: {' '.join(str(layer) for layer in sorted(front_end))}")

layout = pya.Layout()
layout.read(gds_file)
top = layout.cell(design)
if top is None:
    fail(f"no cell {design} in {gds_file}")
print(f"read {gds_file} in {time.time() - start:.0f} s")

# Apply a deliberate fault for the failing case
if globals().get("edit", ""):
    print(f"editing the layout with {edit} before the check")
    exec(open(edit).read())

# Flatten and merge each front-end layer and datatype, and hash its polygons in sorted order
sums = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer not in front_end:
        continue
    region = pya.Region(top.begin_shapes_rec(index))
    region.merge()
    polygons = sorted(str(polygon) for polygon in region.each())
    digest = hashlib.sha256("\n".join(polygons).encode()).hexdigest()
    key = (info.layer, info.datatype)
    sums[key] = (len(polygons), digest)
    name = names.get(key, f"layer {info.layer}/{info.datatype}")
    print(f"{name} {info.layer}/{info.datatype}: {len(polygons)} polygons, {digest[:16]} ({time.time() - start:.0f} s)",
          flush=True)
if not sums:
    fail(f"no front-end shapes in {gds_file}")

# Write the record
if writing:
    with open(record, "w") as output:
        output.write(f"# Front-end layers of {design}, flattened and merged: layer, datatype, name, polygons, SHA-256\n")
        output.write(f"# Written by flow/check_front_end.py ({command}) from {gds_file}\n")
        for key in sorted(sums):
            count, digest = sums[key]
            output.write(f"{key[0]} {key[1]} {names.get(key, '-')} {count} {digest}\n")
    print(f"PASS: {len(sums)} front-end layers recorded in {record}")
    sys.exit(0)

# Compare with the record
recorded = {}
with open(record) as stream:
    for line in stream:
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        recorded[(int(fields[0]), int(fields[1]))] = (int(fields[3]), fields[4])
print(f"comparing with {len(recorded)} layers of {record}")
differ = []
for key in sorted(set(recorded) | set(sums)):
    name = f"{names.get(key, 'layer')} {key[0]}/{key[1]}"
    if key not in sums:
        differ.append(f"{name}: recorded with {recorded[key][0]} polygons, missing from the stream")
    elif key not in recorded:
        differ.append(f"{name}: {sums[key][0]} polygons in the stream, not in the record")
    elif sums[key] != recorded[key]:
        differ.append(f"{name}: {sums[key][0]} polygons, {recorded[key][0]} recorded, checksums differ")
for line in differ:
    print(f"MISS: {line}")
if differ:
    fail(f"{len(differ)} front-end layers differ from the recorded base")
print(f"PASS: the {len(sums)} front-end layers equal the recorded base")
