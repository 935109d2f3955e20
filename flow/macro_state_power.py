# Macro clock energy by enable state

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from liberty_arc import LibertyError, numbers, parse

CLOCK = "A_CLK"
ENABLES = ("A_MEN", "A_WEN", "A_REN")
UNITS = {"pf": 1e-12, "ff": 1e-15, "nf": 1e-9, "v": 1.0, "mv": 1e-3}

# Sign-off prints the activity to six digits, so the duties of one macro agree to about 1e-6
DUTY_TOLERANCE = 1e-4
REPRODUCE_TOLERANCE_MW = 0.001
TOTAL_TOLERANCE_MW = 0.005


class StateError(Exception):
    pass


def progress(message):
    print(f"macro state power: {message}", flush=True)


# Read sign-off's power figures and the corner that its power check ran at
def read_report(path):
    report = json.load(open(path))
    figures = report["figures"]
    check = report["checks"]["power"]
    if check["status"] != "pass":
        raise StateError(f"{path}: the power check did not pass ({check['status']})")
    totals = [item["text"] for item in check["items"] if item["name"] == "total"]
    corner = re.search(r"\bcorner (\S+)", totals[0]) if totals else None
    if corner is None:
        raise StateError(f"{path}: no corner in the power check's total")
    return figures["power_mw"], figures["macro_power_mw"], corner.group(1)


# Read each pin's toggle rate (per second) and share of time high
def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for number, line in enumerate(open(path), 1):
        if not line.startswith('set "::so::activity('):
            continue
        match = pattern.match(line.rstrip("\n"))
        if not match:
            raise StateError(f"{path}:{number}: unparsed activity line")
        activity[match.group(1).replace("\\", "")] = [float(match.group(2)), float(match.group(3))]
    if not activity:
        raise StateError(f"{path}: no pin activity")
    return activity


# Read the rows of one cell from sign-off's instance table
def read_instances(path, cell):
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        for column in ("instance", "cell", "internal_w", "total_w"):
            if column not in header:
                raise StateError(f"{path}: no column {column}")
        for number, line in enumerate(table, 2):
            values = line.rstrip("\n").split("\t")
            if len(values) != len(header):
                raise StateError(f"{path}:{number}: {len(values)} fields where the header has {len(header)}")
            fields = dict(zip(header, values))
            if fields["cell"] == cell:
                rows[fields["instance"]] = (float(fields["internal_w"]), float(fields["total_w"]))
    if not rows:
        raise StateError(f"{path}: no instance of {cell}")
    return rows


# Expand a pin or bus group into its bit names
def bits(group, library):
    name = "".join(group.names)
    if group.kind == "bus":
        types = [item for item in library.children("type") if item.names[0] == group.attributes.get("bus_type")]
        if len(types) != 1:
            raise StateError(f"no bus type for bus {name}")
        low, high = sorted((int(types[0].attributes["bit_from"]), int(types[0].attributes["bit_to"])))
        return [f"{name}[{index}]" for index in range(low, high + 1)]
    match = re.fullmatch(r"(\w+)\[(\d+)(?::(\d+))?\]", name)
    if match is None:
        return [name]
    low, high = sorted((int(match.group(2)), int(match.group(3) or match.group(2))))
    return [f"{match.group(1)}[{index}]" for index in range(low, high + 1)]


# Give the energy of an internal power group as the mean of its rise and fall, in the library's unit
def group_energy(group, pin):
    energy = 0.0
    for kind in ("rise_power", "fall_power"):
        tables = group.children(kind)
        if not tables:
            continue
        values = numbers(tables[0].complex["values"][0][0])
        if len(values) != 1:
            raise StateError(f"{pin}: {kind} is a table, which this check does not look up")
        energy += values[0]
    return energy / 2


# Collect the internal power groups of every pin of the macro
def read_macro(path, corner):
    library = parse(open(path).read())
    if not library.names[0].endswith(f"_{corner}"):
        raise StateError(f"{path}: library {library.names[0]} is not at sign-off's power corner {corner}")
    capacitance = library.complex["capacitive_load_unit"][0]
    volt = re.fullmatch(r"\s*([\d.]+)\s*(\w+)\s*", library.attributes["voltage_unit"])
    volts = float(volt.group(1)) * UNITS[volt.group(2).lower()]
    energy_unit = float(capacitance[0]) * UNITS[capacitance[1].lower()] * volts ** 2
    cells = library.children("cell")
    if len(cells) != 1:
        raise StateError(f"{path}: {len(cells)} cells, not 1")
    pins = {}
    for group in cells[0].groups:
        if group.kind not in ("pin", "bus"):
            continue
        direction = group.attributes.get("direction")
        powers = [(power.attributes.get("when"), group_energy(power, group.names[0]))
                  for power in group.children("internal_power")]
        for bit in bits(group, library):
            pins[bit] = {"direction": direction, "powers": powers}

        # Give a bus bit the groups of its own pin in place of the bus's
        for child in group.children("pin"):
            own = [(power.attributes.get("when"), group_energy(power, child.names[0]))
                   for power in child.children("internal_power")]
            for bit in bits(child, library):
                pin = pins.setdefault(bit, {"direction": direction, "powers": powers})
                pin["direction"] = child.attributes.get("direction", direction)
                if own:
                    pin["powers"] = own
    return cells[0].names[0], pins, energy_unit


# Split a when condition into tokens, strictly
def when_tokens(text):
    tokens = re.findall(r"\w+(?:\[\d+\])?|[!&|()]|\S", text)
    for token in tokens:
        if not re.fullmatch(r"\w+(?:\[\d+\])?|[!&|()]", token):
            raise StateError(f"unreadable when condition {text!r}")
    return tokens


# Evaluate a when condition over pin values, each a probability of being high
def evaluate(text, value, independent):
    tokens = when_tokens(text)
    position = 0

    def either():
        nonlocal position
        result = both()
        while position < len(tokens) and tokens[position] == "|":
            position += 1
            other = both()
            result = result + other - result * other if independent else max(result, other)
        return result

    def both():
        nonlocal position
        result = single()
        while position < len(tokens) and tokens[position] == "&":
            position += 1
            other = single()
            result = result * other if independent else min(result, other)
        return result

    def single():
        nonlocal position
        if position >= len(tokens):
            raise StateError(f"when condition {text!r} ends early")
        token = tokens[position]
        position += 1
        if token == "!":
            return 1 - single()
        if token == "(":
            result = either()
            if position >= len(tokens) or tokens[position] != ")":
                raise StateError(f"unbalanced when condition {text!r}")
            position += 1
            return result
        return value(token)

    result = either()
    if position != len(tokens):
        raise StateError(f"unreadable when condition {text!r}")
    return result


# Give a pin's internal power (W) as sign-off weighs it, each pin of a when condition taken alone
def pin_power(instance, name, pin, activity, energy_unit):
    if not pin["powers"]:
        return 0.0
    key = f"{instance}.{name}"
    if key not in activity:
        raise StateError(f"no activity for {key}")
    density = activity[key][0]

    def duty(other):
        if f"{instance}.{other}" not in activity:
            raise StateError(f"no activity for {instance}.{other}")
        return activity[f"{instance}.{other}"][1]

    if pin["direction"] == "output":
        energies = [energy for _, energy in pin["powers"] if energy]
        if len(energies) > 1:
            raise StateError(f"{name}: output internal power in several groups, which this check does not weigh")
        return sum(energies) * energy_unit * density
    energy = sum(group * (evaluate(when, duty, True) if when else 1.0) for when, group in pin["powers"])
    return energy * energy_unit * density


# Give the clock pin's power (W) over the enable states that the wrapper allows: idle, write alone, read alone
def clock_power_by_state(instance, pin, activity, energy_unit):
    enable, write, read = (activity[f"{instance}.{name}"][1] for name in ENABLES)
    states = [({"A_MEN": 0, "A_WEN": 0, "A_REN": 0}, 1 - enable),
              ({"A_MEN": 1, "A_WEN": 1, "A_REN": 0}, write),
              ({"A_MEN": 1, "A_WEN": 0, "A_REN": 1}, read)]
    for when, _ in pin["powers"]:
        if when is None:
            raise StateError(f"{CLOCK} has a group without a when condition, which this check does not weigh")
        for token in when_tokens(when):
            if re.fullmatch(r"\w+", token) and token not in ENABLES:
                raise StateError(f"{CLOCK} state {when!r} names {token}, not an enable")

    # Take each state's energy from the one group whose condition it meets
    energy = 0.0
    for values, share in states:
        matches = [group for when, group in pin["powers"] if evaluate(when, values.__getitem__, False)]
        if len(matches) != 1:
            raise StateError(f"{CLOCK} state {values} meets {len(matches)} when conditions, not 1")
        energy += share * matches[0]
    return energy * energy_unit * activity[f"{instance}.{CLOCK}"][0]


def print_table(header, lines):
    widths = [max(len(str(line[column])) for line in [header] + lines) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    for line in [header] + lines:
        print("  ".join(str(value).ljust(width) if column == 0 else str(value).rjust(width)
                        for column, (value, width) in enumerate(zip(line, widths))))
        if line is header:
            print(rule)
    print(rule)


def main():
    parser = argparse.ArgumentParser(description="SRAM clock energy by the enable states that occur")
    parser.add_argument("--signoff", required=True, help="sign-off's output folder of the power check")
    parser.add_argument("--liberty", required=True, help="the macro's Liberty at sign-off's power corner")
    parser.add_argument("--goal", type=float, required=True, help="power goal in mW")
    parser.add_argument("--edit", help="Python file that alters the activity before the check")
    args = parser.parse_args()
    folder = Path(args.signoff)

    # Read sign-off's figures, the macro and the activity
    progress(f"reading {folder / 'report.json'}")
    power_mw, macro_mw, corner = read_report(folder / "report.json")
    progress(f"sign-off: {power_mw:.3f} mW, macros {macro_mw:.3f} mW, at {corner}")
    progress(f"reading {args.liberty}")
    cell, pins, energy_unit = read_macro(args.liberty, corner)
    if CLOCK not in pins or not all(name in pins for name in ENABLES):
        raise StateError(f"{cell} has no {CLOCK} or no {', '.join(ENABLES)}")
    lines = [[when or "always", f"{energy * 2 * energy_unit * 1e12:.4f}"] for when, energy in pins[CLOCK]["powers"]]
    print_table([f"{CLOCK} state", "rise + fall (pJ)"], lines)
    progress(f"reading {folder / 'power' / 'instances.tsv'}")
    rows = read_instances(folder / "power" / "instances.tsv", cell)
    progress(f"{len(rows)} instances of {cell}")
    progress(f"reading {folder / 'activity' / 'activity.tcl'}")
    activity = read_activity(folder / "activity" / "activity.tcl")
    if args.edit:
        progress(f"editing the activity with {args.edit}")
        exec(open(args.edit).read(), {"activity": activity})

    # Reproduce sign-off's internal power of each macro, then weigh the clock pin by state
    lines = []
    difference_mw = 0.0
    misses = []
    largest_mw = 0.0
    for instance in sorted(rows):
        internal_w, _ = rows[instance]
        reproduced_w = sum(pin_power(instance, name, pin, activity, energy_unit) for name, pin in pins.items())
        largest_mw = max(largest_mw, abs(reproduced_w - internal_w) * 1e3)
        if abs(reproduced_w - internal_w) * 1e3 > REPRODUCE_TOLERANCE_MW:
            misses.append(f"{instance}: {reproduced_w * 1e3:.4f} mW against sign-off's {internal_w * 1e3:.4f} mW")
        enable, write, read = (activity[f"{instance}.{name}"][1] for name in ENABLES)
        overlap = write + read - enable
        if overlap > DUTY_TOLERANCE:
            raise StateError(f"{instance}: P(MEN) {enable:.4f} is below P(WEN) + P(REN) {write + read:.4f}, "
                             f"so it reads and writes in one cycle")
        if overlap < -DUTY_TOLERANCE:
            raise StateError(f"{instance}: P(MEN) {enable:.4f} is above P(WEN) + P(REN) {write + read:.4f}, "
                             f"so it is enabled without a read or a write")
        signed_w = pin_power(instance, CLOCK, pins[CLOCK], activity, energy_unit)
        state_w = clock_power_by_state(instance, pins[CLOCK], activity, energy_unit)
        difference_mw += (state_w - signed_w) * 1e3
        lines.append([instance, f"{enable:.4f}", f"{write:.4f}", f"{read:.4f}", f"{internal_w * 1e3:.3f}",
                      f"{reproduced_w * 1e3:.3f}", f"{signed_w * 1e3:.3f}", f"{state_w * 1e3:.3f}",
                      f"{(state_w - signed_w) * 1e3:+.3f}"])
    print_table(["macro", "P(MEN)", "P(WEN)", "P(REN)", "internal mW", "reproduced", f"{CLOCK} signed off",
                 f"{CLOCK} by state", "difference"], lines)
    if misses:
        raise StateError(f"sign-off's macro power is not reproduced: {misses[0]}")
    progress(f"internal power of every macro reproduced within {largest_mw * 1e6:.3f} nW "
             f"(tolerance {REPRODUCE_TOLERANCE_MW * 1e3:.0f} uW)")
    table_mw = sum(total for _, total in rows.values()) * 1e3
    if abs(table_mw - macro_mw) > TOTAL_TOLERANCE_MW:
        raise StateError(f"the macros add up to {table_mw:.3f} mW in the table and {macro_mw:.3f} mW in the report")

    # Add the difference to sign-off's total and hold it to the goal
    corrected_mw = power_mw + difference_mw
    progress(f"{power_mw:.3f} mW signed off {difference_mw:+.3f} mW by state = {corrected_mw:.3f} mW, "
             f"goal {args.goal:.1f} mW")
    if corrected_mw > args.goal:
        raise StateError(f"{corrected_mw:.3f} mW is over the goal of {args.goal:.1f} mW")
    progress("PASS")


if __name__ == "__main__":
    try:
        main()
    except (StateError, LibertyError) as error:
        print(f"macro state power: FAIL: {error}", flush=True)
        sys.exit(1)
    except (OSError, KeyError, IndexError, ValueError, json.JSONDecodeError) as error:
        print(f"macro state power: FAIL: cannot read {error}", flush=True)
        sys.exit(1)
