#!/usr/bin/env python3
"""Speed grade's design description"""

import argparse
import json
import sys

parser = argparse.ArgumentParser(description="Write the design description of a speed grade from design.json")
parser.add_argument("--period", type=float, required=True, help="core_clk period in ns")
parser.add_argument("--out", required=True)
parser.add_argument("--check", action="store_true", help="fail if the file differs from what would be written")
args = parser.parse_args()

with open("design.json") as source:
    design = json.load(source)

# Change the core clock's period and target, nothing else
clocks = [clock for clock in design["clocks"] if clock["port"] == "core_clk"]
if len(clocks) != 1:
    sys.exit("design grade: FAIL: design.json has no single core_clk entry")
clocks[0]["period_ns"] = args.period
clocks[0]["target_ns"] = args.period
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
