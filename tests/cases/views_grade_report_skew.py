# Sign-off report of a second grade whose clock tree differs from the first's

import json
import sys

source, target = sys.argv[1:3]
with open(source) as handle:
    report = json.load(handle)

# Widen the skew by 50 ps, as a report of another clock tree would give
report["figures"]["clock_skew_ns"] += 0.050
with open(target, "w") as handle:
    json.dump(report, handle, indent=1)
print(f"report case: {target} with clock_skew_ns {report['figures']['clock_skew_ns']:.4f}")
