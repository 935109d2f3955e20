# Abstract check of the hand-off LEF

import argparse
import bisect
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from reserved_tracks import reserved_tracks

CLOSED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4"]
RESERVED_LAYER = "Metal5"
SUPPLY_LAYER = "TopMetal1"
CHIP_LAYER = "TopMetal2"
SUPPLY_USES = {"POWER", "GROUND"}


def read_abstract(path):
    macro = {"name": None, "size": None, "obstructions": [], "pins": []}
    section = None
    pin = None
    use = "SIGNAL"
    layer = None
    rule_width = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "MACRO":
            macro["name"] = words[1]
        elif keyword == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif keyword == "PIN":
            section, pin, use = "pin", words[1], "SIGNAL"
        elif keyword == "USE" and section == "pin":
            use = words[1]
        elif keyword == "OBS":
            section = "obstruction"
        elif keyword == "END" and len(words) == 1 and section == "obstruction":
            section = None
        elif keyword == "LAYER" and section in ("pin", "obstruction"):
            layer = words[1]
            rule_width = None
            if "DESIGNRULEWIDTH" in words:
                rule_width = float(words[words.index("DESIGNRULEWIDTH") + 1])
        elif keyword == "RECT" and section in ("pin", "obstruction"):
            box = tuple(float(value) for value in words[-4:])
            if section == "pin":
                macro["pins"].append((pin, use, layer, box))
            else:
                macro["obstructions"].append((layer, rule_width, box))
    return macro


# Read the spacing table of a layer from the technology LEF: run lengths, then (width, spacings) rows
def spacing_table(tech_lef, layer):
    text = open(tech_lef).read()
    block = re.search(rf"LAYER {layer}\b(.*?)END {layer}", text, re.S).group(1)
    table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH(.*?);", block, re.S).group(1).split("WIDTH")
    lengths = [float(value) for value in table[0].split()]
    rows = []
    for row in table[1:]:
        values = [float(value) for value in row.split()]
        rows.append((values[0], values[1:]))
    return lengths, rows


# Look up the spacing that two shapes of the given widths need over a parallel run
def needed_spacing(table, width, run):
    lengths, rows = table
    spacings = rows[0][1]
    for row_width, row_spacings in rows:
        if width >= row_width:
            spacings = row_spacings
    needed = spacings[0]
    for length, spacing in zip(lengths, spacings):
        if run > length:
            needed = spacing
    return needed


def covers(box, size):
    return box[0] <= 0 and box[1] <= 0 and box[2] >= size[0] and box[3] >= size[1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--edit", help="Python file that alters the abstract before the check")
    args = parser.parse_args()

    macro = read_abstract(args.lef)
    if macro["size"] is None:
        print(f"FAIL: no macro with a size in {args.lef}")
        return 1
    width, height = macro["size"]
    print(f"checking the abstract of {macro['name']} in {args.lef}: {width} x {height} um, "
          f"{len(macro['obstructions'])} obstructions, {len(macro['pins'])} pin shapes")

    # Apply a deliberate fault for the failing case
    if args.edit:
        print(f"editing the abstract with {args.edit} before the check")
        exec(open(args.edit).read(), {"macro": macro})

    misses = 0

    def result(passed, message):
        nonlocal misses
        print(f"{'pass' if passed else 'MISS'}: {message}")
        if not passed:
            misses += 1

    # Check that the layers below the reserved layer are closed over the whole block
    for layer in CLOSED_LAYERS:
        closed = any(covers(box, macro["size"]) for name, rule, box in macro["obstructions"] if name == layer)
        result(closed, f"{layer} closed over the whole block")

    # Lay the reserved tracks across the block from the layout's own grid and the kit's rules
    first, step, wire_width, least_space = reserved_tracks(args.def_file, args.tech_lef)
    table = spacing_table(args.tech_lef, RESERVED_LAYER)
    count = int((height - first) / step + 1e-6) + 1
    tracks = [first + index * step for index in range(count)]
    print(f"{count} reserved {RESERVED_LAYER} tracks from y = {first:.2f} um every {step:.2f} um, "
          f"for wires {wire_width:.2f} um wide")

    # Judge every obstruction and pin shape on the reserved layer against a least-width wire on each track
    shapes = [("obstruction", rule, box) for name, rule, box in macro["obstructions"] if name == RESERVED_LAYER]
    shapes += [(f"pin {pin}", None, box) for pin, use, name, box in macro["pins"] if name == RESERVED_LAYER]
    near = []
    reach = step
    for owner, rule, (x1, y1, x2, y2) in shapes:
        shape_width = rule if rule is not None else min(x2 - x1, y2 - y1)
        run = min(x2, width) - max(x1, 0.0)
        needed = needed_spacing(table, max(shape_width, wire_width), run)
        low = bisect.bisect_left(tracks, y1 - reach)
        high = bisect.bisect_right(tracks, y2 + reach)
        for y in tracks[low:high]:
            gap = max(y1 - (y + wire_width / 2), (y - wire_width / 2) - y2)
            if gap < needed - 1e-6:
                where = f"{gap:.3f} um from" if gap >= 0 else "over"
                near.append(f"{owner} at ({x1:.3f} {y1:.3f}) to ({x2:.3f} {y2:.3f}): "
                            f"{where} the track at y = {y:.2f}, {needed:.3f} um needed")
    for line in near[:10]:
        print(f"  too near a reserved track: {line}")
    if len(near) > 10:
        print(f"  and {len(near) - 10} more")
    result(shapes and not near,
           f"{len(shapes)} shapes on {RESERVED_LAYER}, {len(near)} closer to a reserved track than the kit's spacing")

    # Check that the supply pins lie on the supply layer and that nothing is on the chip's layer
    supply = [box for pin, use, name, box in macro["pins"] if use in SUPPLY_USES and name == SUPPLY_LAYER]
    stray = [pin for pin, use, name, box in macro["pins"] if (use in SUPPLY_USES) != (name == SUPPLY_LAYER)]
    result(supply and not stray,
           f"{len(supply)} supply pin shapes on {SUPPLY_LAYER}, {len(stray)} pin shapes on the wrong layer")
    chip = [name for name, rule, box in macro["obstructions"] if name == CHIP_LAYER]
    chip += [pin for pin, use, name, box in macro["pins"] if name == CHIP_LAYER]
    result(not chip, f"{len(chip)} shapes on {CHIP_LAYER}")

    if misses:
        print(f"FAIL: {misses} abstract checks missed")
        return 1
    print("abstract checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
