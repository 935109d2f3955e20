#!/usr/bin/env python3
"""Speed grade's design description"""

import argparse
import json
import sys

parser = argparse.ArgumentParser(description="Write the design description of a speed grade from design.json")
parser.add_argument("--period", type=float, required=True, help="core_clk period in ns")
parser.add_argument("--out", required=True)
parser.add_argument("--sources", help="folder that holds the copies of rtl/, model/ and tb/ to describe instead")
parser.add_argument("--check", action="store_true", help="fail if the file differs from what would be written")
args = parser.parse_args()

with open("design.json") as source:
    design = json.load(source)

# Change the core clock's period and target
clocks = [clock for clock in design["clocks"] if clock["port"] == "core_clk"]
if len(clocks) != 1:
    sys.exit("design grade: FAIL: design.json has no single core_clk entry")
clocks[0]["period_ns"] = args.period
clocks[0]["target_ns"] = args.period

# Point the sources, model and testbench at a patched copy, as an ECO's description does
if args.sources:
    folder = args.sources.rstrip("/")

    def moved(path):
        top = path.split("/", 1)[0]
        return f"{folder}/{path}" if top in ("rtl", "model", "tb") else path

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"])
text = json.dumps(design, indent=2) + "\n"

if args.check:
    try:
        with open(args.out) as written:
            current = written.read()
    except OSError as error:
        sys.exit(f"design grade: FAIL: {error}")
    if current != text:
        sys.exit(f"design grade: FAIL: {args.out} differs from design.json at {args.period} ns; run make design-grades")
    print(f"design grade: {args.out} follows design.json at {args.period} ns")
else:
    with open(args.out, "w") as written:
        written.write(text)
    print(f"design grade: wrote {args.out}")
