# Integration tables

import argparse
import hashlib
import json
import re
import sys

SIDES = ("west", "south", "east", "north")
CORNER_ORDER = ("slow", "typ", "typical", "fast")
MAKE_TARGET = "make {design}integration-tables RUN={run}"
BLOCK = "swath_deskew"
LAYER_SHAPE = re.compile(r"\+\s*LAYER\s+(\S+)(?:\s+\S+\s+\S+)*?"
                         r"\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")


class InputError(Exception):
    pass


def progress(message):
    print(f"integration tables: {message}", flush=True)


def natural_key(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    if match:
        return (match.group(1), int(match.group(2)))
    return (name, -1)


def format_um(value):
    return f"{value:.3f}"


def simple_table(header, rows):
    columns = list(zip(header, *rows))
    widths = [max(len(cell) for cell in column) for column in columns]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def transform(x, y, orientation):
    turns = {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }
    if orientation not in turns:
        raise InputError(f"unknown pin orientation {orientation}")
    return turns[orientation]


# DEF pins

def read_def(path):
    try:
        with open(path, "rb") as handle:
            data = handle.read()
    except OSError as error:
        raise InputError(f"cannot read the DEF {path}: {error.strerror}")
    digest = hashlib.sha256(data).hexdigest()
    text = data.decode("utf-8", errors="replace")

    # Read the units and the die
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    section = re.search(r"^\s*PINS\s+(\d+)\s*;(.*?)^\s*END\s+PINS", text, re.M | re.S)
    if not units or not die or not section:
        raise InputError(f"{path} has no UNITS, rectangular DIEAREA or PINS section")
    scale = int(units.group(1))
    die_box = tuple(int(value) for value in die.groups())

    # Split the section into pins, and each pin into ports
    statements = [statement.strip() for statement in section.group(2).split(";") if statement.strip()]
    pins = []
    for statement in statements:
        if not statement.startswith("-"):
            raise InputError(f"{path}: unexpected text in PINS: {statement[:60]}")
        name = statement.split()[1]
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", statement)
        use = re.search(r"\+\s*USE\s+(\w+)", statement)
        net = re.search(r"\+\s*NET\s+(\S+)", statement)
        ports = re.split(r"\+\s*PORT\b", statement)
        if len(ports) > 1:
            ports = ports[1:]
        shapes = []
        for port in ports:
            layers = LAYER_SHAPE.findall(port)
            places = re.findall(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", port)
            if not layers:
                raise InputError(f"{path}: pin {name} has a port without a layer shape")
            if not places:
                raise InputError(f"{path}: pin {name} has no placement (PLACED, FIXED or COVER)")
            _, place_x, place_y, orientation = places[0]
            for layer, *corners in layers:
                left, bottom, right, top = (int(value) for value in corners)
                x0, y0 = transform(left, bottom, orientation)
                x1, y1 = transform(right, top, orientation)
                box = (int(place_x) + min(x0, x1), int(place_y) + min(y0, y1),
                       int(place_x) + max(x0, x1), int(place_y) + max(y0, y1))
                shapes.append((layer, box))
        pins.append({
            "name": name,
            "net": net.group(1) if net else name,
            "direction": direction.group(1) if direction else "",
            "use": use.group(1) if use else "SIGNAL",
            "shapes": shapes,
        })
    if len(pins) != int(section.group(1)):
        raise InputError(f"{path}: PINS says {section.group(1)} pins, {len(pins)} found")
    return {"path": path, "sha256": digest, "scale": scale, "die": die_box, "pins": pins}


def pin_side(name, box, die):
    left, bottom, right, top = die
    touching = []
    if box[0] <= left:
        touching.append("west")
    if box[1] <= bottom:
        touching.append("south")
    if box[2] >= right:
        touching.append("east")
    if box[3] >= top:
        touching.append("north")
    if len(touching) != 1:
        where = "no edge" if not touching else " and ".join(touching)
        raise InputError(f"pin {name} touches {where} of the die; a pin must touch exactly one edge")
    return touching[0]


# Port clocks from the constraints

def tcl_commands(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read the constraints {path}: {error.strerror}")
    commands = []
    pending = ""
    start = 0
    for number, line in enumerate(lines, 1):
        if not pending:
            start = number
            if line.lstrip().startswith("#"):
                continue
        pending += line
        if pending.endswith("\\"):
            pending = pending[:-1] + " "
            continue
        if pending.strip():
            commands.append((start, pending.strip()))
        pending = ""
    return commands


def port_patterns(text):
    match = re.fullmatch(r"\[get_ports\s+(\{[^}]*\}|\S+)\]", text)
    if not match:
        return None
    return match.group(1).strip("{}").split()


def pattern_regex(pattern):
    # Brackets in a port pattern are bus bits, so only the star is a wildcard
    return re.compile("".join(".*" if char == "*" else re.escape(char) for char in pattern) + r"\Z")


def read_clocks(path, port_names):
    port_groups = {}
    references = {}
    sources = {}
    clocked = {name: set() for name in port_names}

    def match_ports(patterns, number):
        matched = set()
        for pattern in patterns:
            regex = pattern_regex(pattern)
            hits = {name for name in port_names if regex.match(name)}
            if not hits:
                raise InputError(f"{path}:{number}: port pattern {pattern} matches no pin of the DEF")
            matched |= hits
        return matched

    for number, command in tcl_commands(path):
        words = command.split(None, 2)

        # Collect port groups and clock references
        if words[0] == "set" and len(words) == 3:
            patterns = port_patterns(words[2])
            if patterns is not None:
                port_groups[words[1]] = match_ports(patterns, number)
                continue
            arrival = re.fullmatch(r"\[at_mean_arrival\s+(\S+)\]", words[2])
            if arrival:
                references[words[1]] = arrival.group(1)
            continue

        # Collect the clock sources
        if words[0] == "create_clock":
            name = re.search(r"-name\s+(\S+)", command)
            target = re.search(r"(\[get_ports\s+(?:\{[^}]*\}|[^\]\s]+)\])\s*$", command)
            if not name or not target:
                raise InputError(f"{path}:{number}: create_clock without -name or a port")
            for port in match_ports(port_patterns(target.group(1)), number):
                sources[port] = name.group(1)
            continue

        # Give each delayed port its clock
        if words[0] in ("set_input_delay", "set_output_delay"):
            clock = re.search(r"-clock\s+(?:\[get_clocks\s+)?(\w+)", command)
            reference = re.search(r"\{\*\}\$(\w+)", command)
            if reference:
                if reference.group(1) not in references:
                    raise InputError(f"{path}:{number}: ${reference.group(1)} is not set from at_mean_arrival")
                clock_name = references[reference.group(1)]
            elif clock:
                clock_name = clock.group(1)
            else:
                raise InputError(f"{path}:{number}: {words[0]} without a clock")
            target = re.search(r"(\$(\w+)|\[get_ports\s+(?:\{[^}]*\}|[^\]\s]+)\])\s*$", command)
            if not target:
                raise InputError(f"{path}:{number}: {words[0]} without a port list at its end")
            if target.group(2):
                if target.group(2) not in port_groups:
                    raise InputError(f"{path}:{number}: ${target.group(2)} is not a port group")
                ports = port_groups[target.group(2)]
            else:
                ports = match_ports(port_patterns(target.group(1)), number)
            for port in ports:
                clocked[port].add(clock_name)

    if not sources:
        raise InputError(f"{path} creates no clock on a port")
    return clocked, sources


# Scan chains

def read_scan_log(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read the scan log {path}: {error.strerror}")
    chains = {}
    pattern = re.compile(r"chain (\d+): (\d+) flops on (.+?) from (\S+) to (\S+), (\d+(?:\.\d+)?) um")
    for line in lines:
        match = pattern.fullmatch(line.strip())
        if not match:
            continue
        index = int(match.group(1))
        if index in chains:
            raise InputError(f"{path} lists chain {index} twice; use the log of one stitching run")
        chains[index] = {
            "flops": int(match.group(2)),
            "clocks": [clock.strip() for clock in match.group(3).split(",")],
            "input": match.group(4),
            "output": match.group(5),
            "length": float(match.group(6)),
        }
    if not chains:
        raise InputError(f"{path} lists no scan chain")
    if sorted(chains) != list(range(len(chains))):
        raise InputError(f"{path} lists chains {sorted(chains)}, not 0 to {len(chains) - 1}")
    return chains


# Sign-off figures

def read_report(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except OSError as error:
        raise InputError(f"cannot read the sign-off report {path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise InputError(f"{path} is not JSON: {error}")
    if not isinstance(report.get("figures"), dict):
        raise InputError(f"{path} has no figures")
    return report


def figure(report, path, name):
    value = report["figures"].get(name)
    if not isinstance(value, (int, float)):
        raise InputError(f"{path} lacks the figure {name}")
    return float(value)


def corner_label(corner):
    match = re.fullmatch(r"([a-z]+)_(\d+)p(\d+)V_(m?)(\d+)C", corner)
    if not match:
        return corner
    name, volts, fraction, minus, degrees = match.groups()
    name = "typical" if name == "typ" else name
    return f"{name}, {volts}.{fraction} V, {'-' if minus else ''}{degrees} C"


def corner_key(corner):
    prefix = corner.split("_")[0]
    return (CORNER_ORDER.index(prefix) if prefix in CORNER_ORDER else len(CORNER_ORDER), corner)


def clock_arrivals(report, path, clock_names):
    arrivals = {}
    for name in report["figures"]:
        for clock in clock_names:
            match = re.fullmatch(rf"clock_arrival_{re.escape(clock)}_([a-z]+)_(.+)_ns", name)
            if match:
                arrivals[(clock, match.group(1), match.group(2))] = figure(report, path, name)
    modes = sorted({mode for _, mode, _ in arrivals})
    corners = sorted({corner for _, _, corner in arrivals}, key=corner_key)
    if not arrivals:
        raise InputError(f"{path} has no clock_arrival_CLOCK_MODE_CORNER_ns figure")
    for clock in clock_names:
        for mode in modes:
            for corner in corners:
                if (clock, mode, corner) not in arrivals:
                    raise InputError(f"{path} lacks the figure clock_arrival_{clock}_{mode}_{corner}_ns")
    return arrivals, modes, corners


def check_same_clocks(reports):
    # Take each clock figure from the first grade, and refuse a report that times the tree otherwise
    _, first_path, first = reports[0]
    names = [name for name in first["figures"] if name.startswith("clock_arrival_")]
    names += ["clock_latency_ns", "clock_skew_ns"]
    for grade, path, report in reports[1:]:
        for name in names:
            if abs(figure(report, path, name) - figure(first, first_path, name)) > 0.0005:
                raise InputError(f"{path} gives {name} as {figure(report, path, name):.4f}, and {first_path} as "
                                 f"{figure(first, first_path, name):.4f}: the grades are not timed on one clock tree")


def check_same_layout(report, path, layout):
    digests = {name: digest for name, digest in report.get("inputs", {}).items() if name.endswith(".def")}
    if not digests:
        raise InputError(f"{path} names no DEF among its inputs, so its layout cannot be matched")
    if layout["sha256"] not in digests.values():
        names = ", ".join(sorted(digests))
        raise InputError(f"{path} was made on another layout: the checksum of its {names} is not that of "
                         f"{layout['path']}")


# Generated text

def header(run, design, script_comment):
    setting = "" if design == BLOCK else f"DESIGN={design} "
    return [
        f".. Generated by scripts/integration_tables.py ({MAKE_TARGET.format(design=setting, run=run)}) for run {run}.",
        f"   {script_comment} Rerun the target instead of editing this file.",
        "",
    ]


def pins_text(run, design, layout, clocked, sources, reports):
    scale = layout["scale"]
    signals = [pin for pin in layout["pins"] if pin["use"] not in ("POWER", "GROUND")]
    supplies = [pin for pin in layout["pins"] if pin["use"] in ("POWER", "GROUND")]

    # Place every signal pin on its side
    rows = []
    sides = {}
    for pin in signals:
        if len(pin["shapes"]) != 1:
            raise InputError(f"pin {pin['name']} has {len(pin['shapes'])} shapes; a signal pin must have one")
        layer, box = pin["shapes"][0]
        side = pin_side(pin["name"], box, layout["die"])
        x = (box[0] + box[2]) / 2 / scale
        y = (box[1] + box[3]) / 2 / scale
        size = f"{(box[2] - box[0]) / scale:.2f} x {(box[3] - box[1]) / scale:.2f}"
        if pin["name"] in sources:
            clock = f"{sources[pin['name']]} (clock)"
        else:
            clock = ", ".join(sorted(clocked.get(pin["name"], ()))) or "none"
        direction = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}.get(pin["direction"], pin["direction"].lower())
        rows.append((SIDES.index(side), natural_key(pin["name"]), pin["name"], direction, side, layer, x, y, clock))
        summary = sides.setdefault((side, layer), {"pins": 0, "sizes": set(), "along": []})
        summary["pins"] += 1
        summary["sizes"].add(size)
        summary["along"].append(y if side in ("west", "east") else x)
    rows.sort()

    lines = header(run, design, "Pins from the routed DEF, clocks from the constraints.")
    lines += [".. signal pins", ""]
    lines += [
        f"The block has {len(signals)} signal pins in run {run}, each one rectangle on the die edge.",
        "Positions are the centres of the pin shapes in die coordinates.",
        "",
    ]
    summary_rows = []
    for (side, layer), summary in sorted(sides.items(), key=lambda item: (SIDES.index(item[0][0]), item[0][1])):
        axis = "y" if side in ("west", "east") else "x"
        span = f"{axis} {format_um(min(summary['along']))} to {format_um(max(summary['along']))}"
        summary_rows.append((side, layer, str(summary["pins"]), ", ".join(sorted(summary["sizes"])), span))
    lines += simple_table(("side", "layer", "pins", "shape (um)", "centres (um)"), summary_rows)
    lines += [""]
    lines += simple_table(
        ("pin", "dir", "side", "layer", "x (um)", "y (um)", "clock"),
        [(name, direction, side, layer, format_um(x), format_um(y), clock)
         for _, _, name, direction, side, layer, x, y, clock in rows])
    lines += [""]

    # Group the supply straps by net
    lines += [".. supply pins", ""]
    supply_rows = []
    for pin in sorted(supplies, key=lambda pin: pin["name"]):
        layers = sorted({layer for layer, _ in pin["shapes"]})
        widths = sorted({(box[2] - box[0]) / scale for _, box in pin["shapes"]})
        centres = sorted((box[0] + box[2]) / 2 / scale for _, box in pin["shapes"])
        bottoms = {box[1] / scale for _, box in pin["shapes"]}
        tops = {box[3] / scale for _, box in pin["shapes"]}
        steps = sorted({round(later - earlier, 3) for earlier, later in zip(centres, centres[1:])})
        if len(centres) > 1 and len(steps) == 1:
            placement = f"{format_um(centres[0])}, then every {steps[0]:g} um to {format_um(centres[-1])}"
        else:
            placement = ", ".join(format_um(centre) for centre in centres)
        span = (f"y {format_um(min(bottoms))} to {format_um(max(tops))}"
                if len(bottoms) == 1 and len(tops) == 1 else "varies")
        supply_rows.append((pin["name"], ", ".join(layers), str(len(pin["shapes"])),
                            ", ".join(f"{width:.2f}" for width in widths), span, placement))
    if not supply_rows:
        raise InputError(f"{layout['path']} has no supply pin")
    lines += [f"The supply pins of run {run} are these straps:", ""]
    lines += simple_table(("net", "layer", "straps", "width (um)", "extent (um)", "centres (x, um)"), supply_rows)
    lines += [""]

    # State the block's own drop at each grade's power
    if len(reports) > 1:
        lines += [
            f"Sign-off of run {run} measured the block's static drop from these pins at the power",
            "of the sustained workload, which each grade runs at its own period:",
            "",
        ]
    else:
        lines += [
            f"Sign-off of run {run} measured the block's static drop from these pins at the power",
            f"of the sustained workload at {reports[0][0]} MHz:",
            "",
        ]
    rows = []
    for label, name, digits in (("power (mW)", "power_mw", 1), ("worst static drop (mV)", "ir_drop_mv", 2),
                                ("worst static drop (% of the supply)", "ir_drop_pct", 2)):
        rows.append((label,) + tuple(f"{figure(report, path, name):.{digits}f}" for _, path, report in reports))
    lines += simple_table(("figure",) + tuple(f"{grade} MHz" for grade, _, _ in reports), rows)
    lines += [""]
    return "\n".join(lines), len(signals), len(supplies)


def clocks_text(run, design, reports, clock_names, chains, layout):
    _, report_path, report = reports[0]
    arrivals, modes, corners = clock_arrivals(report, report_path, clock_names)
    verdicts = " and ".join(f"{report.get('verdict', 'not given')} at {grade} MHz" for grade, _, report in reports)

    lines = header(run, design, "Figures from the sign-off reports and the scan stitching log.")
    lines += [".. clock arrivals", ""]
    if len(reports) > 1:
        lines += ["The grades share the layout and its clock trees, and their sign-off reports give the same",
                  "arrivals, latency and skew.", ""]
    lines += [
        f"Sign-off of run {run} (verdict {verdicts}) gives these clock arrivals from the clock pins to the",
        "block's registers, timed with the block's constraints, input drivers included:",
        "",
    ]
    rows = []
    for clock in clock_names:
        for mode in modes:
            rows.append((clock, mode) + tuple(f"{arrivals[(clock, mode, corner)]:.3f}" for corner in corners))
    lines += simple_table(("clock", "mode") + tuple(f"{corner_label(corner)} (ns)" for corner in corners), rows)
    lines += [""]
    latency = figure(report, report_path, "clock_latency_ns")
    skew = figure(report, report_path, "clock_skew_ns")
    lines += simple_table(
        ("sign-off figure", f"run {run} (ns)"),
        [("latency (``clock_latency_ns``)", f"{latency:.3f}"), ("skew (``clock_skew_ns``)", f"{skew:.3f}")])
    lines += [""]

    # List the chains
    lines += [".. scan chains", ""]
    pins = {pin["name"]: pin for pin in layout["pins"]}
    rows = []
    for index, chain in sorted(chains.items()):
        for port, direction in ((chain["input"], "INPUT"), (chain["output"], "OUTPUT")):
            if port not in pins:
                raise InputError(f"chain {index} names {port}, which is no pin of {layout['path']}")
            if pins[port]["direction"] != direction:
                raise InputError(f"chain {index}: {port} is {pins[port]['direction']}, not {direction}")
        rows.append((str(index), f"``{chain['input']}``", f"``{chain['output']}``",
                     " then ".join(chain["clocks"]), f"{chain['flops']:,}", f"{chain['length']:,.0f}"))
    # Leave no scan port off the chains
    bases = {natural_key(chain[end])[0] for chain in chains.values() for end in ("input", "output")}
    stitched = {chain[end] for chain in chains.values() for end in ("input", "output")}
    unstitched = sorted((name for name in pins if natural_key(name)[0] in bases and name not in stitched),
                        key=natural_key)
    if unstitched:
        raise InputError(f"no chain of the scan log starts or ends at {', '.join(unstitched)}")
    total = sum(chain["flops"] for chain in chains.values())
    lines += [
        f"The scan chains of run {run}, as stitched after global placement, hold {total:,} flops:",
        "",
    ]
    lines += simple_table(("chain", "scan in", "scan out", "clock domains, in shift order", "flops",
                           "wire at stitching (um)"), rows)
    lines += [""]
    return "\n".join(lines), modes, corners


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)
    progress(f"wrote {path}")


def main():
    parser = argparse.ArgumentParser(description="Write the pin, clock and scan tables of the integration notes.")
    parser.add_argument("--run", required=True, help="run that made the layout and sign-off report, such as r16")
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF")
    parser.add_argument("--design", default=BLOCK, help="product, such as swath_deskew_1024x64, named in the files' header")
    parser.add_argument("--sdc", required=True, help="constraints that give each port group its clock")
    parser.add_argument("--scan-log", required=True, help="log of the scan stitching")
    parser.add_argument("--report", required=True, action="append",
                        help="sign-off report.json of a speed grade as GRADE=PATH, such as 125=build/signoff_125/report.json, "
                             "once for each grade")
    parser.add_argument("--pins", required=True, help="generated pin and supply tables")
    parser.add_argument("--clocks", required=True, help="generated clock and scan tables")
    arguments = parser.parse_args()

    try:
        if not re.fullmatch(r"r\d+", arguments.run):
            raise InputError(f"--run {arguments.run} is not a run name such as r16")

        # Read the inputs
        layout = read_def(arguments.layout)
        port_names = [pin["name"] for pin in layout["pins"] if pin["use"] not in ("POWER", "GROUND")]
        progress(f"read {len(layout['pins'])} pins from {arguments.layout}")
        clocked, sources = read_clocks(arguments.sdc, port_names)
        clock_names = sorted(set(sources.values()))
        progress(f"read clocks {', '.join(clock_names)} and their port groups from {arguments.sdc}")
        chains = read_scan_log(arguments.scan_log)
        progress(f"read {len(chains)} scan chains from {arguments.scan_log}")
        reports = []
        for entry in arguments.report:
            grade, _, path = entry.partition("=")
            if not re.fullmatch(r"\d+", grade) or not path:
                raise InputError(f"--report {entry} is not GRADE=PATH with the grade in MHz, such as 115=build/signoff/report.json")
            report = read_report(path)
            check_same_layout(report, path, layout)
            reports.append((grade, path, report))
            progress(f"read the {grade} MHz sign-off figures from {path}, made on the same DEF")
        check_same_clocks(reports)

        # Build both files before writing either
        pins, signal_count, supply_count = pins_text(arguments.run, arguments.design, layout, clocked, sources, reports)
        clocks, modes, corners = clocks_text(arguments.run, arguments.design, reports, clock_names, chains, layout)
    except InputError as error:
        print(f"integration tables: error: {error}", file=sys.stderr)
        return 1

    write(arguments.pins, pins)
    write(arguments.clocks, clocks)
    progress(f"run {arguments.run}: {signal_count} signal pins, {supply_count} supply nets, "
             f"{len(modes)} modes at {len(corners)} corners, {len(chains)} scan chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
