# Reserved Metal5 tracks from the block and the kit

import re

# One Metal5 track in three is the chip's, from the first track of the block's own grid
RESERVED_EVERY = 3


# Read the first Metal5 track and the track step from the DEF, and the least width and space from the
# technology LEF, all in um
def reserved_tracks(def_file, tech_lef):
    units = None
    first = None
    step = None
    with open(def_file) as stream:
        for line in stream:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"TRACKS Y (-?\d+) DO \d+ STEP (\d+) LAYER Metal5 ;", line)
            if match:
                first = int(match.group(1))
                step = int(match.group(2))
                break
    if units is None or first is None:
        raise RuntimeError(f"no Metal5 track grid in {def_file}")

    # Take Metal5's WIDTH and the first value of its spacing table
    text = open(tech_lef).read()
    block = re.search(r"LAYER Metal5\b(.*?)END Metal5", text, re.S).group(1)
    width = float(re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", block, re.M).group(1))
    space = float(re.search(r"SPACINGTABLE.*?WIDTH\s+[\d.]+\s+([\d.]+)", block, re.S).group(1))
    return first / units, RESERVED_EVERY * step / units, width, space
