# Timing models against sign-off's port timing

import argparse
import re
import sys
from fnmatch import fnmatch
from pathlib import Path

# Port groups in table order, with the modes that must time them
GROUPS = [
    ("sample_*", "input", ["sample_*"], ["func", "shift"]),
    ("encoder_*", "input", ["encoder_*"], ["func", "shift"]),
    ("pixel_ready", "input", ["pixel_ready"], ["func", "shift"]),
    ("ring inputs", "input", ["ring_frame_in", "ring_data_in*"], ["func", "shift"]),
    ("scan_in*", "input", ["scan_in*"], ["shift"]),
    ("scan_en", "input", ["scan_en"], ["shift"]),
    ("pixel_* outputs", "output", ["pixel_*"], ["func", "shift"]),
    ("ring outputs", "output", ["ring_frame_out", "ring_data_out*"], ["func", "shift"]),
    ("scan_out*", "output", ["scan_out*"], ["shift"]),
]
CHECKS = {"max": "setup", "min": "hold"}

# The session agrees with sign-off's own report within this, or it is not timing as sign-off does
AGREEMENT = 0.001
SHOWN = 5


def progress(message):
    print(f"views compare: {message}", flush=True)


def read_ports(path):
    ports = {}
    for line in path.read_text().splitlines()[1:]:
        port, direction, side, slack, other = line.split("\t")
        ports[(port, side)] = (direction, None if slack == "none" else float(slack), other)
    return ports


def read_signoff_slacks(path):
    slacks = {}
    for line in path.read_text().splitlines():
        words = line.split("\t")
        if words[0] == "slack":
            side, endpoint, start = words[1], words[5], words[6]
            slacks[(side, endpoint)] = (float(words[4]), start)
    return slacks


def nominal_corner(path):
    found = {}
    with open(path) as library:
        for number, line in enumerate(library):
            match = re.match(r"\s*nom_(voltage|temperature)\s*:\s*(-?[\d.]+)", line)
            if match:
                found[match.group(1)] = float(match.group(2))
            if len(found) == 2 or number > 500:
                break
    return found.get("voltage"), found.get("temperature")


def instances(path):
    masters = {}
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(")
    for line in open(path):
        match = pattern.match(line)
        if match and match.group(1) not in ("module", "input", "output", "wire"):
            masters[match.group(2)] = match.group(1)
    return masters


def group_of(port):
    for name, direction, patterns, modes in GROUPS:
        if any(fnmatch(port, pattern) for pattern in patterns):
            return name
    return "other"


def check_layout(grade, views, name, signoff, failures):
    model_netlist = views / f"{name}.v"
    signoff_netlist = signoff / "layout" / "final.v"
    for path in (model_netlist, signoff_netlist):
        if not path.exists():
            failures.append(f"{path} is missing, so the layout of the models can't be told")
            return
    model_cells = instances(model_netlist)
    signoff_cells = instances(signoff_netlist)
    shared = set(model_cells.values()) & set(signoff_cells.values())
    model_cells = {name: master for name, master in model_cells.items() if master in shared}
    signoff_cells = {name: master for name, master in signoff_cells.items() if master in shared}
    differing = sorted(name for name in model_cells.keys() | signoff_cells.keys()
                       if model_cells.get(name) != signoff_cells.get(name))
    if differing:
        examples = ", ".join(f"{name} ({model_cells.get(name, 'none')} against {signoff_cells.get(name, 'none')})"
                             for name in differing[:3])
        failures.append(f"{grade} MHz: the views were not written from the layout that sign-off timed: {len(differing)} "
                        f"instances differ, such as {examples}")
    else:
        progress(f"{grade} MHz: the views' netlist holds the {len(model_cells)} timed instances of sign-off's layout")


def compare_session(grade, mode, corner, signoff_corner, views, name, signoff, work, bound, failures):
    label = f"{grade} MHz {mode} {corner}"
    model_name = f"{name}_{corner}.lib" if mode == "func" else f"{name}_{mode}_{corner}.lib"
    model = views / model_name
    folder = work / f"{mode}_{corner}"
    signoff_table = folder / "signoff_ports.tsv"
    model_table = folder / "model_ports.tsv"
    own_report = signoff / "timing" / mode / signoff_corner / "sta.tsv"
    for path in (model, signoff_table, model_table, own_report):
        if not path.exists():
            failures.append(f"{label}: {path} is missing")
            return
    progress(f"{label}: {model_name} against sign-off's {mode} mode at {signoff_corner}")

    # Check the model's corner
    libraries = (folder / "signoff_libraries.txt").read_text().split()
    model_nominal = nominal_corner(model)
    signoff_nominal = nominal_corner(libraries[0])
    if None in model_nominal or model_nominal != signoff_nominal:
        failures.append(f"{label}: the model is characterized at {model_nominal[0]} V and {model_nominal[1]} C, "
                        f"sign-off's corner at {signoff_nominal[0]} V and {signoff_nominal[1]} C")

    # Check the session against sign-off's own report
    signoff_ports = read_ports(signoff_table)
    model_ports = read_ports(model_table)
    own = read_signoff_slacks(own_report)
    matched = 0
    worst_gap = 0.0
    for (port, side), (direction, slack, other) in signoff_ports.items():
        if slack is None:
            continue
        endpoint = port if direction == "output" else other
        if (side, endpoint) not in own:
            failures.append(f"{label}: sign-off reports no {CHECKS[side]} slack at {endpoint}")
            continue
        own_slack, own_start = own[(side, endpoint)]
        start = other if direction == "output" else port
        if own_start == start:
            gap = abs(slack - own_slack)
            worst_gap = max(worst_gap, gap)
            matched += 1
            if gap > AGREEMENT:
                failures.append(f"{label}: {port} {CHECKS[side]} {slack:.4f} ns here, {own_slack:.4f} ns in sign-off")
        elif slack < own_slack - AGREEMENT:
            failures.append(f"{label}: {port} {CHECKS[side]} {slack:.4f} ns is below sign-off's worst "
                            f"{own_slack:.4f} ns at {endpoint}")
    progress(f"{label}: {matched} port paths equal sign-off's own report within {worst_gap * 1000:.1f} ps")

    # Compare port by port
    rows = {}
    beyond = []
    for (port, side), (direction, slack, other) in sorted(signoff_ports.items()):
        model_slack = model_ports.get((port, side), (direction, None, ""))[1]
        if slack is None and model_slack is None:
            continue
        if slack is None:
            failures.append(f"{label}: sign-off gives no {CHECKS[side]} figure for {port}, the model {model_slack:.4f} ns")
            continue
        if model_slack is None:
            failures.append(f"{label}: the model gives no {CHECKS[side]} figure for {port}, sign-off {slack:.4f} ns")
            continue
        difference = model_slack - slack
        if abs(difference) > bound:
            beyond.append((abs(difference), f"{label}: {port} {CHECKS[side]}: model {model_slack:.4f} ns, "
                           f"sign-off {slack:.4f} ns, {difference * 1000:+.0f} ps"))
        rows.setdefault((group_of(port), side), []).append((port, slack, model_slack, difference))

    # Name the ports furthest beyond the bound, and count the rest
    beyond.sort(reverse=True)
    failures.extend(message for _, message in beyond[:SHOWN])
    if len(beyond) > SHOWN:
        failures.append(f"{label}: {len(beyond) - SHOWN} more port paths beyond {bound * 1000:.0f} ps")

    # Print a row for each group and check
    order = [name for name, *_ in GROUPS] + ["other"]
    required = [name for name, _, _, modes in GROUPS if mode in modes]
    lines = []
    for name in order:
        for side in ("max", "min"):
            entries = rows.get((name, side))
            if not entries:
                if name in required:
                    failures.append(f"{label}: no {CHECKS[side]} figures for the {name} ports")
                continue
            port, slack, model_slack, difference = min(entries, key=lambda entry: entry[1])
            largest = max(entries, key=lambda entry: abs(entry[3]))
            lines.append((f"{name} {CHECKS[side]} ({port})", f"{slack:.3f}", f"{model_slack:.3f}",
                          f"{difference * 1000:+.0f}", f"{largest[3] * 1000:+.0f} ({largest[0]})"))
    header = ("port path (worst in sign-off)", "sign-off", "model", "difference", "largest difference")
    widths = [max(len(line[column]) for line in lines + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(f"\n{label} model against sign-off at {signoff_corner}: slack in ns, difference model less sign-off in ps")
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for line in lines:
        print("  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip())
    print(rule + "\n")

    with open(folder / "compare.tsv", "w") as table:
        table.write("group\tcheck\tport\tsignoff\tmodel\tdifference\n")
        for (name, side), entries in sorted(rows.items()):
            for port, slack, model_slack, difference in entries:
                table.write(f"{name}\t{CHECKS[side]}\t{port}\t{slack:.6f}\t{model_slack:.6f}\t{difference:.6f}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", type=Path, required=True)
    parser.add_argument("--name", required=True, help="name of the view files, such as swath_deskew_1024x64")
    parser.add_argument("--signoff", type=Path, required=True)
    parser.add_argument("--grade", required=True, help="speed grade of the sign-off run in MHz, such as 125")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--sessions", required=True)
    parser.add_argument("--bound", type=float, required=True)
    arguments = parser.parse_args()

    failures = []
    check_layout(arguments.grade, arguments.views, arguments.name, arguments.signoff, failures)
    sessions = arguments.sessions.split()
    for session in sessions:
        mode, corner, signoff_corner = session.split(":")
        compare_session(arguments.grade, mode, corner, signoff_corner, arguments.views, arguments.name, arguments.signoff,
                        arguments.work, arguments.bound, failures)

    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        print(f"views compare: {len(failures)} failures over {len(sessions)} models against the {arguments.grade} MHz "
              f"sign-off, bound {arguments.bound * 1000:.0f} ps")
        sys.exit(1)
    print(f"views compare: {len(sessions)} models follow the {arguments.grade} MHz sign-off within "
          f"{arguments.bound * 1000:.0f} ps at every port")


if __name__ == "__main__":
    main()
