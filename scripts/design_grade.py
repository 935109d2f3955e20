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
parser.add_argument("--design", default="design.json", help="design description to start from")
parser.add_argument("--bench-args", default="", help="plusargs that every bench run takes in place of its own of that name")
args = parser.parse_args()

with open(args.design) as source:
    design = json.load(source)

# Change the core clock's period and target
clocks = [clock for clock in design["clocks"] if clock["port"] == "core_clk"]
if len(clocks) != 1:
    sys.exit(f"design grade: FAIL: {args.design} has no single core_clk entry")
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

# Give every bench run an ECO's plusargs, such as the REVISION that it expects
if args.bench_args:
    extra = args.bench_args.split()
    names = {arg.split("=")[0] for arg in extra}
    design["bench"]["plusargs"] = [" ".join([arg for arg in run.split() if arg.split("=")[0] not in names] + extra)
                                   for run in design["bench"]["plusargs"]]
text = json.dumps(design, indent=2) + "\n"

if args.check:
    try:
        with open(args.out) as written:
            current = written.read()
    except OSError as error:
        sys.exit(f"design grade: FAIL: {error}")
    if current != text:
        sys.exit(f"design grade: FAIL: {args.out} differs from {args.design} at {args.period} ns; run make design-grades")
    print(f"design grade: {args.out} follows {args.design} at {args.period} ns")
else:
    with open(args.out, "w") as written:
        written.write(text)
    print(f"design grade: wrote {args.out}")
