# Power breakdown by unit and class

import argparse
import json
import re
import sys
from collections import defaultdict

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

CLASSES = [
    ("gated", "gated flops"),
    ("ungated", "ungated flops"),
    ("gate", "clock gates"),
    ("tree", "clock tree"),
    ("logic", "logic"),
    ("macro", "macros"),
    ("spare", "spares"),
    ("other", "other"),
]

SPARE_NAME = re.compile(r"spare_\d+_")
TOLERANCE_MW = 0.005
QUIET_SHARE = 0.01


class BreakdownError(Exception):
    pass


# Read cell kinds and pin roles from a Liberty file
def read_liberty(path, cells):
    depth = 0
    cell = None
    cell_depth = None
    pin = None
    pin_depth = None
    group = re.compile(r"^\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
    attribute = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
    for line in open(path):
        line = re.sub(r"/\*.*?\*/", "", line)
        opened = group.match(line)
        if opened:
            kind, name = opened.group(1), opened.group(2).strip()
            if kind == "cell":
                cell = {"kind": "logic", "pins": {}}
                cells[name] = cell
                cell_depth = depth
            elif cell is not None and kind in ("pin", "bus") and depth == cell_depth + 1:
                pin = {"direction": None, "function": None, "clock": False}
                cell["pins"][name.split("[")[0]] = pin
                pin_depth = depth
            elif cell is not None and kind in ("ff", "latch"):
                cell["kind"] = "flop"
            elif cell is not None and kind == "memory":
                cell["kind"] = "macro"
        else:
            setting = attribute.match(line)
            if setting and cell is not None:
                key, value = setting.group(1), setting.group(2).strip()
                if key == "clock_gating_integrated_cell":
                    cell["kind"] = "gate"
                elif pin is not None and depth == pin_depth + 1:
                    if key == "direction":
                        pin["direction"] = value
                    elif key in ("function", "state_function"):
                        pin["function"] = value
                    elif key == "clock":
                        pin["clock"] = value == "true"
        depth += line.count("{") - line.count("}")
        if pin is not None and depth <= pin_depth:
            pin = None
        if cell is not None and depth <= cell_depth:
            cell = None
    if depth != 0:
        raise BreakdownError(f"{path}: unbalanced braces at the end")


# Tell buffers, inverters and cells without a logic output apart from the rest
def refine_kinds(cells):
    for cell in cells.values():
        if cell["kind"] != "logic":
            continue
        outputs = [pin for pin in cell["pins"].values() if pin["direction"] == "output"]
        inputs = [name for name, pin in cell["pins"].items() if pin["direction"] == "input"]
        functions = [(pin["function"] or "").replace(" ", "") for pin in outputs]
        if not outputs or all(function in ("", "0", "1") for function in functions):
            cell["kind"] = "other"
        elif len(outputs) == 1 and len(inputs) == 1 and functions[0] in (inputs[0], f"!{inputs[0]}", f"({inputs[0]})"):
            cell["kind"] = "buffer"


# Read the placed instances, the ports and each net's connections from the layout DEF
def read_def(path):
    components = {}
    ports = {}
    nets = {}
    declared = {}
    section = None
    current = None
    words = []
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    for number, line in enumerate(open(path), 1):
        stripped = line.strip()
        head = re.match(r"^(COMPONENTS|PINS|NETS)\s+(\d+)\s*;", stripped)
        if head:
            section = head.group(1)
            declared[section] = int(head.group(2))
            continue
        if section and stripped == f"END {section}":
            if section == "NETS" and current is not None:
                nets[current] = connection.findall(" ".join(words).split("+")[0])
            section = None
            continue
        if section == "COMPONENTS" and stripped.startswith("- "):
            fields = stripped.split()
            if len(fields) < 3:
                raise BreakdownError(f"{path}:{number}: unreadable component line")
            components[fields[1].replace("\\", "")] = fields[2]
        elif section == "PINS" and stripped.startswith("- "):
            match = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+).*DIRECTION\s+(\w+)", stripped)
            if not match:
                raise BreakdownError(f"{path}:{number}: unreadable pin line")
            ports[match.group(1).replace("\\", "")] = (match.group(2).replace("\\", ""), match.group(3))
        elif section == "NETS":
            if stripped.startswith("- "):
                if current is not None:
                    nets[current] = connection.findall(" ".join(words).split("+")[0])
                current = stripped.split()[1].replace("\\", "")
                words = [stripped[2 + len(stripped.split()[1]):]]
            elif words and "+" not in " ".join(words) and ";" not in " ".join(words):
                words.append(stripped)
    counts = {"COMPONENTS": len(components), "PINS": len(ports), "NETS": len(nets)}
    for section, count in counts.items():
        if declared.get(section) != count:
            raise BreakdownError(f"{path}: {section} declares {declared.get(section)} and holds {count}")
    connections = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            connections[(instance.replace("\\", ""), pin)] = net
    return components, ports, nets, connections


# Read sign-off's instance table, strictly
def read_instances(path):
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            raise BreakdownError(f"{path}: no column {', '.join(missing)}")
        index = [header.index(column) for column in COLUMNS]
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise BreakdownError(f"{path}:{number}: {len(fields)} fields where the header has {len(header)}")
            try:
                values = [float(fields[position]) for position in index[2:]]
            except ValueError:
                raise BreakdownError(f"{path}:{number}: a power figure is not a number")
            internal, switching, leakage, total = values
            if abs(internal + switching + leakage - total) > 1e-9 * max(1.0, abs(total)) + 1e-15:
                raise BreakdownError(f"{path}:{number}: the parts of {fields[index[0]]} do not add up to its total")
            rows.append({"instance": fields[index[0]], "cell": fields[index[1]], "total": total})
    if not rows:
        raise BreakdownError(f"{path}: no instances")
    return rows


# Name an instance's unit from its first two levels of hierarchy, generate indices folded
def unit_of(instance):
    parts = re.split(r"\.(?![^\[]*\])", instance)[:-1]
    path = []
    levels = 0
    for part in parts:
        path.append(re.sub(r"\[\d+\]", "*", part))
        if part.startswith("u_"):
            levels += 1
            if levels == 2:
                break
    return "/".join(path) if path else "(top)"


# Follow every clock pin back through buffers and gates to its port
def trace_clocks(components, ports, nets, connections, cells):
    drivers = {}
    for port, (net, direction) in ports.items():
        if direction == "INPUT":
            drivers[net] = ("PIN", port)
    for net, pins in nets.items():
        for instance, pin in pins:
            instance = instance.replace("\\", "")
            cell = cells.get(components.get(instance))
            if cell and cell["pins"].get(pin.split("[")[0], {}).get("direction") == "output":
                drivers[net] = (instance, pin)

    tree = set()
    traced = {}

    def trace(net):
        if net in traced:
            return traced[net]
        traced[net] = ("loop", False)
        driver = drivers.get(net)
        if driver is None:
            result = ("undriven", False)
        elif driver[0] == "PIN":
            result = (driver[1], False)
        else:
            instance, pin = driver
            cell = cells[components[instance]]
            if cell["kind"] == "buffer":
                tree.add(instance)
                source = next(name for name, role in cell["pins"].items() if role["direction"] == "input")
                result = trace(connections.get((instance, source)))
            elif cell["kind"] == "gate":
                clock_pin = next(name for name, role in cell["pins"].items() if role["clock"])
                result = (trace(connections.get((instance, clock_pin)))[0], True)
            elif cell["kind"] == "other":
                result = ("tied", False)
            else:
                result = (f"logic {instance}", False)
        traced[net] = result
        return result

    sinks = {}
    for instance, name in components.items():
        cell = cells.get(name)
        if cell is None or cell["kind"] not in ("flop", "gate", "macro"):
            continue
        clocks = [trace(connections[(instance, pin)]) for pin, role in cell["pins"].items()
                  if role["clock"] and (instance, pin) in connections]
        clocks = [clock for clock in clocks if clock[0] != "tied"] or [("unclocked", False)]
        if len(clocks) > 1:
            raise BreakdownError(f"{instance} has {len(clocks)} running clock pins")
        sinks[instance] = clocks[0]
    return sinks, tree


# Read the toggle rate of every pin from sign-off's activity script
def read_activity(path):
    rates = {}
    line_pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    for line in open(path):
        match = line_pattern.match(line)
        if match:
            rates[match.group(1).replace("\\", "")] = float(match.group(2))
    if not rates:
        raise BreakdownError(f"{path}: no pin activity")
    return rates


# Give the share of its clock cycles in which a flop's output changes
def changes(rates, instance):
    clock = rates.get(f"{instance}.CLK")
    output = rates.get(f"{instance}.Q")

    # A flop behind a gate that never opens in the workload has no clock edge and keeps its value
    if not clock:
        if output:
            raise BreakdownError(f"{instance} changes without a clock edge")
        return 0.0
    if output is None:
        raise BreakdownError(f"no activity for the output of {instance}")
    return output / (clock / 2)


def classify(row, components, cells, sinks, tree):
    cell = cells[row["cell"]]
    if SPARE_NAME.match(row["instance"]):
        return "spare"
    if cell["kind"] == "flop":
        return "gated" if sinks.get(row["instance"], ("", False))[1] else "ungated"
    if cell["kind"] in ("gate", "macro", "other"):
        return cell["kind"]
    if row["instance"] in tree:
        return "tree"
    return "logic"


def print_table(header, lines):
    widths = [max(len(str(line[column])) for line in [header] + lines) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(str(name).ljust(width) if column == 0 else str(name).rjust(width)
                    for column, (name, width) in enumerate(zip(header, widths))))
    print(rule)
    for line in lines:
        print("  ".join(str(value).ljust(width) if column == 0 else str(value).rjust(width)
                        for column, (value, width) in enumerate(zip(line, widths))))
    print(rule)


def main():
    parser = argparse.ArgumentParser(description="power by unit and class from sign-off's instance table")
    parser.add_argument("--instances", required=True, help="sign-off's instances.tsv")
    parser.add_argument("--report", required=True, help="sign-off's report.json, for its total")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed layout DEF")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty of every cell in the layout")
    parser.add_argument("--activity", help="sign-off's activity script, for the power of flops that seldom change")
    parser.add_argument("--edit", help="Python file that alters the table's rows before the breakdown")
    args = parser.parse_args()

    # Read the cells, the layout and the table
    cells = {}
    for path in args.liberty:
        print(f"power breakdown: reading {path}")
        read_liberty(path, cells)
    refine_kinds(cells)
    print(f"power breakdown: reading {args.def_file}")
    components, ports, nets, connections = read_def(args.def_file)
    print(f"power breakdown: {len(components)} instances, {len(nets)} nets in the layout")
    print(f"power breakdown: reading {args.instances}")
    rows = read_instances(args.instances)
    if args.edit:
        print(f"power breakdown: editing the table with {args.edit}")
        exec(open(args.edit).read(), {"rows": rows})
    rates = {}
    if args.activity:
        print(f"power breakdown: reading {args.activity}")
        rates = read_activity(args.activity)
    report = json.load(open(args.report))
    signoff_mw = report["figures"]["power_mw"]

    # Place every row of the table in the layout, and every cell of the layout in the table
    names = set()
    for row in rows:
        placed = components.get(row["instance"])
        if placed is None:
            raise BreakdownError(f"{row['instance']} ({row['cell']}) of the table is not in the layout")
        if placed != row["cell"]:
            raise BreakdownError(f"{row['instance']} is {row['cell']} in the table and {placed} in the layout")
        if row["cell"] not in cells:
            raise BreakdownError(f"no Liberty for {row['cell']} of {row['instance']}")
        names.add(row["instance"])
    unlisted = [name for name in components if name not in names]
    if unlisted:
        raise BreakdownError(f"{len(unlisted)} instances of the layout are not in the table, {unlisted[0]} first")

    # Trace the clocks and sum by unit and class
    sinks, tree = trace_clocks(components, ports, nets, connections, cells)
    unclocked = sorted(name for name, (root, _) in sinks.items() if root not in ports)
    if unclocked:
        raise BreakdownError(f"{len(unclocked)} clock pins reach no clock port, {unclocked[0]} first")
    power = defaultdict(float)
    count = defaultdict(int)
    flops = defaultdict(list)
    for row in rows:
        kind = classify(row, components, cells, sinks, tree)
        unit = unit_of(row["instance"])
        power[(unit, kind)] += row["total"] * 1e3
        count[kind] += 1
        if kind in ("gated", "ungated"):
            flops[(kind, sinks[row["instance"]][0])].append((row["instance"], row["total"] * 1e6))

    # Print mW by unit and class
    units = sorted({unit for unit, _ in power}, key=lambda name: (name == "(top)", name))
    kinds = [kind for kind, _ in CLASSES]
    lines = []
    for unit in units:
        values = [power[(unit, kind)] for kind in kinds]
        lines.append([unit] + [f"{value:.2f}" if value else "" for value in values] + [f"{sum(values):.2f}"])
    class_mw = [sum(power[(unit, kind)] for unit in units) for kind in kinds]
    total_mw = sum(class_mw)
    lines.append(["total"] + [f"{value:.2f}" for value in class_mw] + [f"{total_mw:.2f}"])
    print()
    print_table(["unit (mW)"] + [name for _, name in CLASSES] + ["total"], lines)

    # Print each class with its count, and the mean power of a flop by clock
    print()
    print_table(["class", "instances", "mW", "uW each"],
                [[name, count[kind], f"{class_mw[position]:.3f}",
                  f"{class_mw[position] * 1e3 / count[kind]:.2f}" if count[kind] else ""]
                 for position, (kind, name) in enumerate(CLASSES)])
    lines = []
    for (kind, clock), values in sorted(flops.items()):
        lines.append([CLASSES[kinds.index(kind)][1], clock, "all", len(values),
                      f"{sum(power for _, power in values) / len(values):.2f}"])
        if rates:
            quiet = [power for instance, power in values if changes(rates, instance) < QUIET_SHARE]
            if quiet:
                lines.append([CLASSES[kinds.index(kind)][1], clock, f"under {QUIET_SHARE:.0%}", len(quiet),
                              f"{sum(quiet) / len(quiet):.2f}"])
    print()
    print_table(["flops", "clock", "output changes", "count", "uW each"], lines)

    # Hold the sum to sign-off's total
    table_mw = sum(row["total"] for row in rows) * 1e3
    print()
    print(f"power breakdown: {total_mw:.3f} mW in the breakdown, {table_mw:.3f} mW in the table, "
          f"{signoff_mw:.3f} mW in sign-off's report")
    if abs(total_mw - table_mw) > TOLERANCE_MW or abs(table_mw - signoff_mw) > TOLERANCE_MW:
        raise BreakdownError("the breakdown does not add up to sign-off's total")
    print("power breakdown: done")


if __name__ == "__main__":
    try:
        main()
    except BreakdownError as error:
        print(f"power breakdown: FAIL: {error}")
        sys.exit(1)
    except (OSError, KeyError, json.JSONDecodeError) as error:
        print(f"power breakdown: FAIL: cannot read {error}")
        sys.exit(1)
