# Cell arc delay from a Liberty table

import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')
UNITS = {"ps": 1e-3, "ns": 1.0, "us": 1e3, "ff": 1e-3, "pf": 1.0, "nf": 1e3}
SENSE = {
    "positive_unate": {"rise": ["rise"], "fall": ["fall"]},
    "negative_unate": {"rise": ["fall"], "fall": ["rise"]},
    "non_unate": {"rise": ["rise", "fall"], "fall": ["rise", "fall"]},
}


class LibertyError(Exception):
    pass


def progress(message):
    print(f"liberty arc: {message}", flush=True)


def fail(message):
    print(f"liberty arc: FAIL: {message}", flush=True)


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def parse(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\r?\n", " ", text)
    tokens = TOKEN.findall(text)
    root = Group("root", [])
    stack = [root]
    position = 0
    count = len(tokens)
    while position < count:
        token = tokens[position]
        if token == "}":
            stack.pop()
            if not stack:
                raise LibertyError("unbalanced braces in the Liberty file")
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        name = token
        following = tokens[position + 1] if position + 1 < count else ""
        if following == ":":
            value = []
            position += 2
            while position < count and tokens[position] not in (";", "}") and not (
                    position + 1 < count and tokens[position + 1] in (":", "(") and value):
                value.append(unquote(tokens[position]))
                position += 1
            stack[-1].attributes[name] = " ".join(value)
            continue
        if following == "(":
            arguments = []
            position += 2
            while tokens[position] != ")":
                if tokens[position] != ",":
                    arguments.append(unquote(tokens[position]))
                position += 1
            position += 1
            if position < count and tokens[position] == "{":
                group = Group(name, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1].complex.setdefault(name, []).append(arguments)
            continue
        raise LibertyError(f"unparsed Liberty token {name!r} before {following!r}")
    if len(stack) != 1:
        raise LibertyError("unbalanced braces in the Liberty file")
    libraries = root.children("library")
    if len(libraries) != 1:
        raise LibertyError(f"{len(libraries)} library groups in the Liberty file, not 1")
    return libraries[0]


def numbers(text):
    return [float(word) for word in re.split(r"[\s,]+", text.strip()) if word]


def unit(text, kind):
    match = re.fullmatch(r"\s*([\d.]+)\s*([a-zA-Z]+)\s*", text)
    if not match or match.group(2).lower() not in UNITS:
        raise LibertyError(f"unreadable {kind} unit {text!r}")
    return float(match.group(1)) * UNITS[match.group(2).lower()]


def axis_position(axis, value):
    # Take the two nearest points at either end, so that a value outside the axis is extrapolated
    if len(axis) == 1:
        return 0, 0.0
    index = 0
    while index < len(axis) - 2 and value > axis[index + 1]:
        index += 1
    return index, (value - axis[index]) / (axis[index + 1] - axis[index])


def interpolate(table, templates, slew, load):
    template = templates.get(table.names[0]) if table.names else None
    if table.names and table.names[0] != "scalar" and template is None:
        raise LibertyError(f"no table template {table.names[0]}")
    variables = []
    axes = []
    for number in (1, 2):
        variable = template.attributes.get(f"variable_{number}") if template else None
        if variable is None:
            continue
        key = f"index_{number}"
        source = table.complex.get(key) or (template.complex.get(key) if template else None)
        if not source:
            raise LibertyError(f"no {key} for table template {table.names[0]}")
        variables.append(variable)
        axes.append(numbers(source[0][0]))
    rows = [numbers(row) for row in table.complex["values"][0]]
    inputs = {"input_net_transition": slew, "total_output_net_capacitance": load}
    for variable in variables:
        if variable not in inputs:
            raise LibertyError(f"table variable {variable} is neither slew nor load")
    if not variables:
        return rows[0][0], []
    if len(variables) == 1:
        values = rows[0] if len(rows) == 1 else [row[0] for row in rows]
        index, fraction = axis_position(axes[0], inputs[variables[0]])
        value = values[index] + fraction * (values[index + 1] - values[index]) if len(values) > 1 else values[0]
        return value, [(variables[0], axes[0][index:index + 2], fraction)]
    row, row_fraction = axis_position(axes[0], inputs[variables[0]])
    column, column_fraction = axis_position(axes[1], inputs[variables[1]])
    corner = lambda i, j: rows[row + i][column + j]
    value = ((1 - row_fraction) * (1 - column_fraction) * corner(0, 0)
             + row_fraction * (1 - column_fraction) * corner(1, 0)
             + (1 - row_fraction) * column_fraction * corner(0, 1)
             + row_fraction * column_fraction * corner(1, 1))
    points = [(variables[0], axes[0][row:row + 2], row_fraction), (variables[1], axes[1][column:column + 2], column_fraction),
              ("corners", [corner(0, 0), corner(0, 1), corner(1, 0), corner(1, 1)], None)]
    return value, points


def lookup(library, templates, time_unit, load_unit, cell_name, from_pin, to_pin, edge, slew, load):
    cells = [cell for cell in library.children("cell") if cell.names and cell.names[0] == cell_name]
    if not cells:
        raise LibertyError(f"no cell {cell_name} in the library")
    cell = cells[0]
    pins = {pin.names[0]: pin for pin in cell.children("pin")}
    for bus in cell.children("bus") + cell.children("bundle"):
        for pin in bus.children("pin"):
            pins[pin.names[0]] = pin
    for name in (from_pin, to_pin):
        if name not in pins:
            raise LibertyError(f"{cell_name} has no pin {name} (pins {' '.join(sorted(pins))})")
    if edge not in ("rise", "fall"):
        raise LibertyError(f"input edge {edge!r} is neither rise nor fall")
    arcs = [timing for timing in pins[to_pin].children("timing")
            if from_pin in timing.attributes.get("related_pin", "").split()]
    if not arcs:
        raise LibertyError(f"{cell_name} has no arc from {from_pin} to {to_pin}")
    results = []
    for timing in arcs:
        sense = timing.attributes.get("timing_sense", "non_unate")
        if sense not in SENSE:
            raise LibertyError(f"unknown timing sense {sense} on {cell_name} {from_pin} to {to_pin}")
        condition = timing.attributes.get("when", "none")
        for output_edge in SENSE[sense][edge]:
            delays = timing.children(f"cell_{output_edge}")
            transitions = timing.children(f"{output_edge}_transition")
            if not delays:
                continue
            delay, points = interpolate(delays[0], templates, slew / time_unit, load / load_unit)
            transition = None
            if transitions:
                transition, _ = interpolate(transitions[0], templates, slew / time_unit, load / load_unit)
                transition *= time_unit
            results.append((condition, sense, output_edge, delay * time_unit, transition, points))
    if not results:
        raise LibertyError(f"{cell_name} has no cell delay table from {from_pin} {edge} to {to_pin}")
    return results


def read_lookups(path):
    lookups = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) != 6:
            raise LibertyError(f"{path}:{number}: expected cell, from, to, edge, slew and load, got {line!r}")
        cell, from_pin, to_pin, edge, slew, load = words
        lookups.append((cell, from_pin, to_pin, edge, float(slew), float(load)))
    if not lookups:
        raise LibertyError(f"no lookups in {path}")
    return lookups


def main():
    parser = argparse.ArgumentParser(description="Interpolate a cell's delay tables at a slew and load")
    parser.add_argument("liberty", type=Path)
    parser.add_argument("lookup", nargs="*", help="cell from_pin to_pin input_edge slew_ns load_ff")
    parser.add_argument("--lookups", type=Path, help="file of lookups, one a line")
    arguments = parser.parse_args()

    # Collect the lookups
    try:
        lookups = read_lookups(arguments.lookups) if arguments.lookups else []
        if arguments.lookup:
            if len(arguments.lookup) != 6:
                raise LibertyError("a lookup is cell, from pin, to pin, input edge, slew (ns) and load (fF)")
            cell, from_pin, to_pin, edge, slew, load = arguments.lookup
            lookups.append((cell, from_pin, to_pin, edge, float(slew), float(load)))
        if not lookups:
            raise LibertyError("no lookup given")
    except (LibertyError, ValueError) as error:
        fail(error)
        return 1

    # Read the library
    progress(f"reading {arguments.liberty}")
    try:
        library = parse(arguments.liberty.read_text())
        time_unit = unit(library.attributes.get("time_unit", "1ns"), "time")
        load_unit = float(library.complex["capacitive_load_unit"][0][0]) * \
            UNITS[library.complex["capacitive_load_unit"][0][1].lower()] * 1e3
    except (OSError, LibertyError, KeyError, IndexError, ValueError) as error:
        fail(f"{arguments.liberty}: unreadable ({error!r})")
        return 1
    templates = {group.names[0]: group for group in library.children("lu_table_template")}
    progress(f"library {library.names[0]}, {len(library.children('cell'))} cells, time unit {time_unit:g} ns, "
             f"load unit {load_unit:g} fF")

    # Interpolate each lookup, every conditional arc of it
    failures = 0
    for cell, from_pin, to_pin, edge, slew, load in lookups:
        title = f"{cell} {from_pin} {edge} to {to_pin} at {slew:.4f} ns and {load:.3f} fF"
        try:
            results = lookup(library, templates, time_unit, load_unit, cell, from_pin, to_pin, edge, slew, load)
        except LibertyError as error:
            fail(f"{title}: {error}")
            failures += 1
            continue
        progress(title)
        for condition, sense, output_edge, delay, transition, points in results:
            shown = "" if transition is None else f", {output_edge}_transition {transition:.4f} ns"
            print(f"  when {condition}: {sense}, cell_{output_edge} {delay:.4f} ns{shown}")
            for name, span, fraction in points:
                if fraction is None:
                    print(f"    table corners {' '.join(f'{value:g}' for value in span)}")
                else:
                    outside = "" if 0 <= fraction <= 1 else ", extrapolated"
                    print(f"    {name} between {' and '.join(f'{value:g}' for value in span)}, "
                          f"fraction {fraction:.4f}{outside}")
    if failures:
        progress(f"{failures} of {len(lookups)} lookups failed")
        return 1
    progress(f"{len(lookups)} lookups interpolated")
    return 0


if __name__ == "__main__":
    sys.exit(main())
