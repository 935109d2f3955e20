# Sign-off report of another layout than the routed DEF

import json
import sys

source, target = sys.argv[1:3]
with open(source) as handle:
    report = json.load(handle)

# Change the recorded checksum of every DEF input, as a report of an earlier layout would give it
changed = 0
for name in report["inputs"]:
    if name.endswith(".def"):
        report["inputs"][name] = "0" * 64
        changed += 1
with open(target, "w") as handle:
    json.dump(report, handle, indent=1)
print(f"report case: {target} with {changed} DEF checksums set to zeros")
